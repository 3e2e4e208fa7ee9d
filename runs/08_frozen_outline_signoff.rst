Whole sign-off on the frozen outline
====================================

With the outline back at 230.904 x 144.180 um (commit b4da1d6), ``make final``
took about ten minutes. Routing left no marker, the ECO stage put in about
2,500 hold buffers, and the fix stage repaired 24 slew violations on the
``scan_en`` tree and routed three nets again. The whole
``signoff run signoff/posadas_clb.toml --record`` took 28 minutes::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  crossings    7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed
         fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row
         posadas_clb:drc:rule/V0.M1.AUX.3: remove the row
   SIGNOFF FAIL posadas_clb (not signed off): 27 passed; failed: drc

The deck found no marker beyond the classes that stock blocks break too, so
the only failure was the open row for run 06's marker, which this layout does
not have. The row is gone. Setup slack was +30.1 ps at SS and hold +9.0 ps at
FF. The same two mutants survived as in run 06.

The project's check-targets failed one item on this layout: the memory clock
pins at +68.2 ps from the registers' mean at SS (bound 50 ps). Two causes were
found in the clock-tree script. Bank 1's buffer hung below bank 0's, because
the leaf search followed memory buffers already added, and each memory buffer
sat one buffer below a leaf. After the fix (commit of the clock tree that
follows b4da1d6) a trial layout gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - after the fix
   * - memory clock pins from the registers' mean, SS
     - +68.2 ps
     - +26.0 ps
   * - memory clock pins from the registers' mean, FF
     - +34.7 ps
     - +11.5 ps
   * - setup slack, flow's figure at SS
     - +18.3 ps
     - +55.1 ps
   * - hold slack, flow's figure at FF
     - +9.8 ps
     - +8.9 ps

Run 09 is the whole sign-off on that layout.
