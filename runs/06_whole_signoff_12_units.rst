Whole sign-off at 12 units
==========================

The whole ``signoff run signoff/posadas_clb.toml --record`` on the layout of
commit 89c47cd (12 match units, 30 chains, M5 and M6 straps every 5.4 um) took
21.5 minutes on 14 cores and ended SIGNOFF FAIL with 27 checks passed and one
failed::

   FAIL  drc          3 of 4 items passed, 1196 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
         direction perpendicular to the M1 length' at (158.26, 47.92) in posadas_clb;
         stock blocks have none
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL posadas_clb (not signed off): 27 passed; failed: drc

Two runs before it were stopped once they had shown a fault. The first, on
the 28-chain layout, failed structure (``scan_out[29]`` constant and
``scan_in[29]`` unread, because the core clock took 28 of the 29 free ports)
and electrical (23 clock-gate test pins at 346 ps of slew against 320 ps, since
repair passes over ``scan_en`` while both modes hold it constant). The stitch
now gives the core clock every free port, and repair sees ``scan_en`` with its
case analysis off.

.. list-table:: Main figures (runs/signoff.csv)
   :header-rows: 1

   * - figure
     - value
   * - logic cells, registers
     - 51,030, 17,221
   * - die, core area
     - 230.904 x 144.180 um, 31,690 um2
   * - utilization after routing, placed cells
     - 54.6%, 70,871
   * - setup slack func SS / TT / FF
     - +88.8 / +265.7 / +307.4 ps
   * - hold slack func SS / TT / FF
     - +13.5 / +9.7 / +7.3 ps
   * - setup slack shift SS, hold shift FF
     - +521.7 ps, +7.3 ps
   * - clock latency, skew, port skew, slew at TT
     - 266 ps, 27.5 ps, 14.4 ps, 28.9 ps
   * - power at TT on the workload (memories)
     - 80.3 mW (56.3 mW, estimate)
   * - static drop, worst rail
     - 2.33% (16.3 mV, estimate)
   * - pair tests per kcycle, records per kcycle
     - 11,749, 1,000
   * - coverage lines and branches, mutants
     - 100%, 100%, 28 of 30 and 20 of 20

The one DRC marker lies on pin B of ``u_match[6].u_unit._2136_`` (an OR2x2),
where the router's M1 access meets the cell's V0. The router's own checker
reports nothing there. A scripted ECO that took up the wire of the net on that
pin (``u_match[6].u_unit._0216_``) and routed it again, with no cell changed,
could not close it: the router left one violation after six rounds and the net
open, so extraction stopped. The pin needs room, which means moving the cell in
an ECO on the routed database, and that is not done yet. The ECO change was not
kept. The project's checks on the same layout: scan shift
passed on all 30 chains (17,211 flops), the four-state reset run passed, and
check-targets passed every item but one, the memory clock pins at +50.4 ps
from the registers' mean at SS against its own bound of 50 ps.
