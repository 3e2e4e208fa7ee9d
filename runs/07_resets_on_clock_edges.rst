Resets on clock edges, and a grown outline
==========================================

Commit 70d0563 gave each reset synchronizer three flops, with only the first
cleared by the raw reset, made one synchronized core reset gate both handshake
outputs, and added GRID bit 24 (frame start). Synthesis gave 8,772 um2 of
cells, up from 8,693 um2, and the floorplan, which still sized the die from the
synthesized area, grew the outline to 231.552 x 144.720 um. The layout from it
took 71 minutes to GDS on eight threads, where run 06 took about ten.

Two things went wrong in routing:

- Every detailed-route pass met 80 to 100 M4 markers at the count memory's
  read-data pins (``Fixed Spacing`` between the router's M4 and the memory's
  edge), which the router's last pass then cleared. Each pass took about
  eight minutes. The larger die had moved the memory against the M4 and M5
  tracks.
- Nine M1 corner-spacing markers were left after every round of the route and
  ECO stages, reported as "more nets than tracks" and "pins walled in". The
  ECO stage had also inserted 2,266 hold buffers (hold -3.0 ps on extracted
  wires, repaired to +8.4 ps) and routed 4,474 nets again.

The markers sat in 3 um windows packed to 77 to 94% by hold buffers around a
group of flops, at the pair-output flops near the south edge (45.5, 6.6 to
10.2) and beside the count memory's pins (89 to 90, 118 to 129). Moving the one
cell at each marker, tried on a scratch copy, left eight markers. The new fix
stage spreads every cell near a marker with a site or two of padding and routes
its nets again:

.. list-table::
   :header-rows: 1

   * - pass
     - reach, padding
     - cells moved
     - markers after
   * - before
     -
     -
     - 9
   * - 1
     - 1.5 um, 1 site
     - 303
     - 4 (opens)
   * - 2
     - 2.5 um, 2 sites
     - 404
     - 1
   * - 3
     - 3.5 um, 2 sites
     - 38
     - 0

A whole ``signoff run`` on that layout (commit 6df74ce) was stopped after 21
minutes, once it had shown two faults. Before that it had passed 15 checks,
among them bench (16 of 16), coverage, equiv, rtl, lvs, slack (setup +28.7 ps
at SS, hold +8.0 ps at FF, by the flow's own report) and gatesim (24 of 24).
Mutants, power, IR and DRC did not run. The two faults::

   FAIL  crossings    5 of 7 items passed
         fail reset/rst_n: u_rst_core.settle, u_rst_core.rst_n_sync: matches no crossing
         that an earlier entry has not taken
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 115 pins over; worst fanout4967/A 0.4128 ns (at most 0.32)

The reset entries listed all three flops, but the raw reset now reaches only
the first, so they name that flop with three stages (crossings 7 of 7 on the
same layout). The slew fault is one net of the ``scan_en`` tree, which drove the
enables of pair FIFO 8 after the spreading. Both modes hold ``scan_en``
constant, so no repair had looked at it, and the fix stage now repairs its slew
on extracted wires with the case analysis off.

The project's checks on that layout passed apart from the known one:
check-layout, scan-shift (30 chains, 17,214 flops), reset-x, and check-targets
but for the memory clock pins at +57.4 ps from the registers' mean at SS
(bound 50 ps).

The outline was fixed at RTL freeze, so the floorplan now keeps it at
230.904 x 144.180 um whatever the synthesized area, and starting utilization
is 46.3%. On that outline routing took under two minutes and left no marker.
The ECO stage still put in about 2,500 hold buffers to lift every endpoint to
its 5 ps margin (hold -1.8 ps before), which took setup from +60.9 to +18.3 ps
in the flow's own figures. Run 08 is the whole sign-off on it.
