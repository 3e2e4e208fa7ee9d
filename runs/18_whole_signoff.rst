Run 18: whole sign-off of release 1.1's layout, and the figures recorded
========================================================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on commit ab0ec53, with the
layout of run 17 rebuilt byte for byte. Sign-off gave SIGNOFF PASS with 29
checks and wrote its 22 main figures to runs/signoff.csv. The excerpt is
18_signoff_excerpt.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 13, 14)
     - This run
   * - setup slack, func at SS
     - +94.9 ps
     - +106.9 ps
   * - hold slack at FF, both modes
     - +8.7 ps
     - +9.4 ps
   * - power on the workload at TT
     - 81.3 mW
     - 77.6 mW
   * - logic power (power less memories)
     - 25.05 mW
     - 21.30 mW
   * - static drop, VDD and VSS
     - 2.27%, 2.34%
     - 0.56% (3.94 mV at the count memory), 0.45% (3.14 mV at a ``fr_out``
       port buffer)
   * - logic cells, standard-cell area
     - 51,787, 11,615 um²
     - 48,061, 11,197 um²
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - wire length
     - 519,674 um
     - 507,713 um

The third surviving mutant holds ``next_single[1]`` of the stream engine's
next-cell descriptor at 0 in the answer step that first writes it. The
answer at step 4 always writes the field again before step 10 sets
``next_valid``, and no new descriptor starts while it is set, so the port
traces cannot differ. The testbench is locked, so the survivor is listed. The
other two are the ones of release 1.0.

Of the project's checks, check-targets, scan-shift, reset-x, check-model and
check-model-bad passed, and check-layout failed:

.. code-block:: text

   FAIL register_file          5725 u_srf.* cells, 75 outside the region, EXCLUSIVE, 1 box(es), 90.83 22.68 140.02 53.19

check-layout reads the placement that CI stops at, after global placement,
where cells are not yet on their sites. 75 of the register file's cells lay
up to 0.056 um (one site) west of the fence or 2 nm below it. Release 1.0's
global placement had happened to keep them inside. The CI copy is now
legalized before it is saved and checked, while the full flow goes on from
the global placement as before. With that change check-layout passes
(0 cells outside), and the place stage's database, and with it the final
layout, is unchanged (final DEF sha256 9424c839...).

The timing models against the port budgets, at SS and FF (check-model):

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup at SS
     - Hold at FF
   * - atom in
     - +160.4 ps
     - +26.0 ps
   * - pair out
     - +183.6 ps
     - +33.1 ps
   * - bus in
     - +336.4 ps
     - +17.8 ps
   * - bus out
     - +289.4 ps
     - +35.4 ps
   * - ring in
     - +5010.5 ps
     - +13.6 ps
   * - ring out
     - +5472.2 ps
     - +37.2 ps
   * - scan
     - +197.7 ps
     - +19.4 ps

check-model-bad failed in pair out at -216.4 ps, as it must.
