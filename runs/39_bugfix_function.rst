Run 39: function, power and drop of both release 1.5 parts
==========================================================

Once the testbench patch was in (commit a859a7f, with ``apply_open`` and
``apply_stream`` added to the config run and ``last_offset`` to the sizes run),
``signoff run ... --only lock,design,bench,coverage,mutants,gatesim,power,ir
--record -j 6`` ran on each part side by side (folders
``build/signoff/bugfix_function`` and ``build/signoff/bugfix_1200_function``),
on the layouts of run 38. Both gave SIGNOFF PARTIAL with 8 checks passed and
none failed, in 42 and 45 min beside ``make bugfix-mutants`` and a CI run.
record wrote the bench figures into runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - grade
   * - bench
     - 12 of 12 runs pass (16 of 16 items)
     - the same
   * - gatesim
     - 24 of 24: every run on the synthesized and the final netlist
     - the same
   * - coverage
     - 845 of 845 lines, 327 of 327 branches
     - the same
   * - mutants
     - 27 of 30 (2 proved equivalent, 1 set aside), 20 of 20 in control
     - the same
   * - records, pair tests per kcycle
     - 1,000 and 11,749
     - 1,000 and 11,749
   * - power on the workload at TT
     - 78.19 mW
     - 94.44 mW
   * - static drop, VDD and VSS
     - 0.79% (5.52 mV), 0.42%
     - 0.67% (4.72 mV), 0.57%

The three surviving mutants are release 1.1's: ``next_single[1]`` of the
stream engine stuck at 0 in the step that step 4 rewrites, the reset term of
register-file entry 10's clock gate, and the first flop of the ring reset's
synchronizer on ``clk`` never reset. None lies in the mended logic, whose own
mutants are run 40.

The new tests pass on both gate-level netlists of both parts, so the mends
survive synthesis and layout at 1.0 GHz and at 833 ps. The throughput
figures equal release 1.4's, since neither mend touches a pass that has
taken a record.

Not judged here: the checks of run 38, which ran on the same layouts, and the
release sign-off from a clean checkout.
