Release sign-off from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit ef0c43b,
with an empty build folder, rebuilt synthesis, every layout stage and the
hand-off views, ran the whole sign-off under the release bars and then the
project's checks. It took 34 minutes 35 seconds on eight threads, with the CI
run of ``make test`` on another clone beside it for the first 12 minutes. The
final DEF equals the one built step by step in run 12 (same SHA-256), so the
figures of runs 12 and 13 hold for this layout. Sign-off ended::

   PASS  rebuilt      3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS posadas_clb: 30 passed; not applicable: frozen, antenna, levels, faults

and check-layout, check-targets, scan-shift, reset-x, check-model and
check-model-bad all passed. runs/14_signoff_excerpt.txt has every check line
with its notes.

The release bars left nothing open: signoff/pending is empty, the committed
LEF and timing models equal the rebuilt ones, and the record check compared
all 24 figures with run 13's. The deck's own draw of 72 windows added one
window to the twelve seeds of run 12, which makes 253 of 360.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - run 10
     - run 14
   * - logic cells, placed cells
     - 51,787, 75,221
     - 51,787, 75,059
   * - utilization after routing, cell area
     - 55.5%, 11,555 um2
     - 55.7%, 11,615 um2
   * - setup slack func SS / TT / FF
     - +62.3 / +270.3 / +311.8 ps
     - +94.9 / +256.2 / +303.7 ps
   * - hold slack func SS / TT / FF
     - +28.2 / +16.5 / +8.4 ps
     - +27.0 / +16.2 / +8.7 ps
   * - setup slack shift SS
     - +706.5 ps
     - +703.1 ps
   * - clock latency, skew, port skew, clock slew
     - 266 ps, 36.1 ps, 13.6 ps, 28.2 ps
     - 266 ps, 38.0 ps, 13.8 ps, 26.7 ps
   * - power at TT on the workload
     - 80.2 mW
     - 81.3 mW
   * - static drop VDD, VSS
     - 2.33% worst rail
     - 2.27%, 2.34%
   * - wire length, M1 signal wire
     - 492,073 um, on M1 to M7
     - 519,674 um, none on M1
   * - coverage lines and branches, mutants
     - 100%, 100%, 28 of 30 and 20 of 20
     - 100%, 100%, 28 of 30 and 20 of 20

Wire length rose by 6% with M1 gone and the bus registers in their columns,
and setup slack rose by 33 ps. The two surviving mutants are the same as in
runs 06 to 11. The bench's new status-copy case in the ``ring_reset`` run does
not reach the second, for the reason given in the README.
