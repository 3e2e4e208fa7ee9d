Run 34: STATUS[5] idle as a metal-only ECO on the 1.2 GHz grade
================================================================

``make metal-eco-grade`` rebuilt the grade's layout from release 1.2's
sources and then ran the metal ECO, at commit a07d75d. The start matched
release 1.3's final DEF before anything was wired::

    metal: start is release 1.3's final layout, sha256 a76af88631c02196ea19144b4faee8ff8226fffbc37e5f057d53a9308ed70a74

The map ``eco/metal/layout_1200.map`` wires 18 spare cells in five clusters
(c44, c49 to c52). The grade's spare flops are ``SDFHx1`` scan flops on
``clk`` already, so the snapshot spare keeps its place in chain 13 and only
its clock moves to a leaf of ``u_snapshot_gate``. The status-copy spare
leaves chain 11, whose link closes around it with its hold buffers kept, and
joins the ``ring_clk`` chain 0 after ``u_ring.apply_transfer[0]``. That moves
it from a ``clk`` leaf to a ``ring_clk`` leaf, so four clock leaves are among
the 44 nets routed again::

    metal: 18 spare cells used, 16 new nets, 60 edits
    metal: 44 nets to route
    [INFO DRT-0199]   Number of violations = 0.

Sign-off's frozen check counts 46 nets rerouted. The two beyond the ECO's
list are the root nets of the two gates' trees, ``clknet_0_u_ring__0650_``
and ``clknet_0_u_ring__0652_``, whose via and pin-access wiring at the gate
outputs the router moved by less than 0.2 um while it cleared the new
leaves beside them. Both are metal and via changes only, and
``make metal-drc-windows-grade`` now counts the windows of such wiring too
(``--start``), which adds none to the 24 windows of the listed nets. On the
1.0 GHz part the 48 listed nets are exactly those that differ.

The final DEF has sha256 32ea0946..., and the views built from it equal
``views/posadas_clb.lef`` and ``views/metal/1200`` byte for byte. The picture
``34_eco_map.png`` marks the spares used and the rerouted wires.

Before and after
----------------

Sign-off figures come from ``signoff run signoff/posadas_clb_metal_1200.toml
--only`` every layout, logic and timing check ``--record -j 4`` (folder
``build/signoff/metal_1200_layout``). The start's come from release 1.3's
records (runs 29 and 31).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4, grade
   * - setup at SS, sign-off (func)
     - +55.2 ps
     - +55.2 ps (55.19 against 55.19)
   * - hold at FF, sign-off (func and shift)
     - +9.0 ps
     - +9.0 ps (8.954 against 8.954)
   * - setup at SS and hold at FF, flow
     - +48.50 ps, +10.03 ps
     - +48.50 ps, +10.03 ps
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (frozen)
   * - nets routed again
     -
     - 44, and 2 more whose pin access moved (46 at sign-off)
   * - wire length, vias
     - 508,365 um
     - 508,652 um, 666,846
   * - register skew at SS (``clk``)
     - 30.2 ps over 17,126 registers
     - 30.2 ps over 17,125 registers (at most 50)
   * - flops in chains
     - 17,410 (chain 11 with 590)
     - 17,410 (chain 11 with 589, chain 0 with 291)
   * - ``scan_en`` to its last enable at SS
     - 2,271.6 ps over 17,781 pins
     - 2,271.7 ps over 17,781 pins
   * - DRC beyond the stock classes, own draw
     - 0
     - 0 (53,091 stock markers)

New paths
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - idle term into the snapshot flop (``spare_c50_dff``/D)
     - +436.4 ps
     - +25.4 ps
   * - snapshot to status copy (``spare_c51_dff``/D), a crossing under its
       833 ps ``set_max_delay``
     - +698.7 ps
     - +23.3 ps
   * - status copy and STATUS select into ``u_ring.ring_out[5]``
       (``ring_clk``)
     - +4,972.4 ps
     - +42.6 ps
   * - ID select into ``u_ring.ring_out[8]``
     - +5,022.8 ps
     - +35.2 ps
   * - scan links into the snapshot flop (``spare_c50_dff``/SI) and out of
       the status copy (``u_ring.shadow_grid[8]``/SI)
     - at least +550.7 ps (sign-off's worst in shift mode)
     - +13.2 ps, +13.1 ps

No new path missed the flow's 10 ps hold margin, so no spare buffer was used
and no hold fix was made.

Project checks
--------------

Every project check of the grade passed on this layout: metal-check-targets-grade
(17,410 scan flops, ``clk`` skew 30.2 ps at SS and 19.5 ps at FF,
``ring_clk`` 1.8 ps over 294 registers), metal-scan-shift-grade,
metal-scan-en-delay-grade and metal-check-model-grade.

Function, power and drop
------------------------

A second partial run, ``signoff run signoff/posadas_clb_metal_1200.toml --only
lock,design,bench,coverage,mutants,gatesim,power,ir,goals,record --record -j 4``
(folder ``build/signoff/metal_1200_function``), ran release 1.4's testbench: all 12 bench
runs pass, with 100% of lines and branches covered, 27 of 30 and 20 of 20 of
sign-off's mutants caught (the three survivors are release 1.2's, as listed in
the README), and gatesim passes on the synthesized and final netlists. Logic
power on the workload is 27.159 mW against the start's 27.163 mW
(-0.005 mW), and the static drop is 0.68% (4.73 mV) of the rail. goals ended in error
there only because that run had no slack or area figures, and record wrote
the part's first rows into runs/signoff.csv. DRC beyond sign-off's own draw
is run 35, and the whole sign-off is run 37.
