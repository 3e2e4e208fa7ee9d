Whole sign-off passes
=====================

The layout of commit 2c35927 differs from run 09's only by the fix stage's
spread around ``hold11406``: 56 cells moved, 83 nets routed again, and the
router's check clean afterwards. The whole
``signoff run signoff/posadas_clb.toml --record`` took 29 minutes on 14 cores
and ended::

   PASS  drc          3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS posadas_clb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/10_signoff_excerpt.txt has every check line. The deck ran on 72 of the
die's 360 windows, as in every run, so the other windows are unchecked. The
same two mutants survive as in runs 06 and 08. The record check was not
compared, because this run wrote runs/signoff.csv afresh.

.. list-table:: Main figures (runs/signoff.csv)
   :header-rows: 1

   * - figure
     - run 06
     - run 10
   * - logic cells, flops
     - 51,030, 17,221
     - 51,787, 17,223
   * - die, starting utilization
     - 230.904 x 144.180 um, 46.05%
     - 230.904 x 144.180 um, 46.30%
   * - utilization after routing, placed cells
     - 54.6%, 70,871
     - 55.5%, 75,221
   * - setup slack func SS / TT / FF
     - +88.8 / +265.7 / +307.4 ps
     - +62.3 / +270.3 / +311.8 ps
   * - hold slack func SS / TT / FF
     - +13.5 / +9.7 / +7.3 ps
     - +28.2 / +16.5 / +8.4 ps
   * - setup slack shift SS, hold shift FF
     - +521.7 ps, +7.3 ps
     - +706.5 ps, +8.4 ps
   * - clock latency, skew, port skew, slew at TT
     - 266 ps, 27.5 ps, 14.4 ps, 28.9 ps
     - 266 ps, 35.9 ps, 13.6 ps, 28.2 ps
   * - power at TT on the workload (memories)
     - 80.3 mW (56.3 mW, estimate)
     - 80.2 mW (56.3 mW, estimate)
   * - static drop, worst rail
     - 2.33% (16.3 mV, estimate)
     - 2.33% (16.3 mV, estimate)
   * - pair tests per kcycle, records per kcycle
     - 11,749, 1,000
     - 11,749, 1,000
   * - DRC markers beyond the stock classes
     - 1
     - 0

The logic cells grew by 757, almost all in the match units (19,126 to
19,897), where synthesis now times every flop's reset from one synchronized
reset flop. A whole ``make signoff`` of a clean checkout of the commit that
records this run is run 11.
