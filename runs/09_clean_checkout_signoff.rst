Sign-off of a clean checkout
============================

``make signoff`` on a fresh clone of commit 7707895, with an empty build
folder, rebuilt synthesis and every layout stage, the hand-off views, ran the
whole sign-off and then the project's checks, in 37 minutes on eight threads
(another run beside it). The routed layout equalled the one built step by step
in the working tree (same final DEF). Sign-off ended::

   FAIL  drc          3 of 4 items passed
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
         direction perpendicular to the M1 length' at (77.62, 54.95) in posadas_clb;
         stock blocks have none
   FAIL  record       20 of 24 items passed
         fail setup_slack_ns: 0.06258, recorded as 0.088821 (within 0.02)
   SIGNOFF FAIL posadas_clb (not signed off): 27 passed; failed: drc, record

check-layout, check-targets (memory clock pins within +26.0 ps of the
registers' mean at SS), scan-shift and reset-x all passed.

The record check compares with the committed ``runs/signoff.csv``, which still
held run 06's figures, since run 08's record had not been committed. The
figures moved as the layout did (setup +62.6 ps against +88.8, cell area 11,555
against 11,265 um2), so the next whole run records them again.

The DRC marker is of the same rule as run 06's, at the pin of ``hold11406``, a
hold buffer among the match-unit 1 flops. The router's own check reports
nothing there. The fix stage now names that cell, which spreads it and its 65
neighbours within 1.5 um (56 moved) and routes their 83 nets again.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - logic cells, placed cells
     - 51,787, 75,221
   * - utilization after routing
     - 55.5%
   * - setup slack func SS / TT / FF
     - +62.6 / +269.2 / +312.1 ps
   * - hold slack func SS / TT / FF
     - +28.1 / +16.5 / +8.4 ps
   * - setup slack shift SS, hold shift FF
     - +703.4 ps, +8.4 ps
   * - clock latency, skew, port skew, slew at TT
     - 266 ps, 36.1 ps, 13.6 ps, 28.2 ps
   * - power at TT on the workload (memories)
     - 80.2 mW (56.3 mW, estimate)
   * - static drop, worst rail
     - 2.33% (16.3 mV, estimate)
   * - coverage lines and branches, mutants
     - 100%, 100%, 28 of 30 and 20 of 20
