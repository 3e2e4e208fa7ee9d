Run 40: mutants of release 1.5's mended logic
=============================================

``make bugfix-mutants`` at commit a859a7f ran the bench on copies of release
1.5's sources, each with one mutant of ``tests/bugfix_mutants/mutants.txt``
applied, on four jobs. It took 17 min 34 s beside two partial sign-offs. The
unmutated copy passed every run first, and every mutant failed at least one::

    7 of 7 mutants caught, baseline pass

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - ``hold_after_edge``
     - the hold reads ``apply_pending`` alone, as in release 1.4
     - ``apply_open`` and ``apply_stream`` (run with config and pending)
   * - ``hold_take_only``
     - the hold reads ``apply_take`` alone
     - the same run
   * - ``ready_ungated``
     - ``atom_ready`` rises for a pass that opens while held
     - the same run
   * - ``last_word_fixed``
     - the fill compares in word 63 on every grid
     - ``last_offset`` (run with sizes and signature)
   * - ``last_field_fixed``
     - the fill compares field 3 of the last cell's word
     - the same run
   * - ``last_cell_volume``
     - the last cell is taken as the cell count, one past the grid
     - both runs
   * - ``last_cell_release_14``
     - the last cell stays 255
     - ``last_offset``

The first three change the apply boundary's terms and the other four the
last cell's index, one line each. Nothing of the mend outside these lines was
mutated, so the reset value of ``cfg_last_cell`` and the new wiring between the
ring and the count unit rest on the bench passing against the reference model.
