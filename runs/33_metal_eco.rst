Run 33: STATUS[5] idle as a metal-only ECO on release 1.2's layout
==================================================================

``make metal-eco`` rebuilt release 1.1's layout, release 1.2's functional ECO
and then the metal ECO, all at commit a07d75d. The start matched the released
final DEF before anything was wired::

    metal: start is release 1.2's final layout, sha256 9a40dbc07d25f148146c177e02d39951796b9c10be73d17c0fb328617650fd10

The map ``eco/metal/layout_1000.map`` wires 21 spare cells in six clusters
(c38, c39, c50 to c53). The ECO ripped up and routed 48 nets, and the router
cleared its four M2 spacing faults in three passes::

    metal: 21 spare cells used, 21 new nets, 70 edits
    metal: 48 nets to route
    [INFO DRT-0199]   Number of violations = 0.

The final DEF has sha256 d6529d1a..., and the views built from it equal the
committed ``views/posadas_clb.lef`` and ``views/metal`` byte for byte. The
picture ``33_eco_map.png`` shows the spares used in red, the other spares in
cyan and the wires of the 48 rerouted nets in yellow, all in the ring's
corner of the die.

Before and after
----------------

Sign-off figures come from ``signoff run signoff/posadas_clb_metal.toml
--only`` every layout, logic and timing check ``--record -j 4`` (folder
``build/signoff/metal_layout``), which gave SIGNOFF PARTIAL with 23 checks
passed and none failed. The start's come from release 1.2's records (runs 22
and 31).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.4, 1.0 GHz
   * - setup at SS, sign-off (func)
     - +106.9 ps
     - +106.9 ps
   * - hold at FF, sign-off (func and shift)
     - +9.4 ps
     - +9.4 ps (9.359 against 9.385)
   * - setup at SS and hold at FF, flow
     - +92.57 ps, +9.78 ps
     - +92.43 ps, +9.80 ps
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (frozen)
   * - nets routed again
     -
     - 48
   * - wire length, vias
     - 522,035 um
     - 522,455 um, 676,508
   * - register skew at SS
     - 55.5 ps over 17,070 registers
     - 55.5 ps over 17,071 registers (at most 60)
   * - flops in chains
     - 17,354
     - 17,356 (17,354 scan flops, 2 spares behind a scan mux)
   * - ``scan_en`` to its last enable at SS
     - 2,039.0 ps over 17,725 pins
     - 2,039.0 ps over 17,729 pins
   * - DRC beyond the stock classes, own draw
     - 0
     - 0 (54,152 stock markers)

New paths
---------

The flow's final stage times every path through each spare used. The worst
of each kind at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - idle term into the snapshot flop (``spare_c53_dff``/D)
     - +553.8 ps
     - +34.6 ps
   * - snapshot to status copy (``spare_c52_dff``/D), a crossing under its
       1 ns ``set_max_delay``
     - +846.3 ps
     - +27.0 ps
   * - status copy and STATUS select into ``u_ring.ring_out[5]``
       (``ring_clk``)
     - +5,204.1 ps
     - +60.7 ps
   * - ID select into ``u_ring.ring_out[8]``
     - +5,093.6 ps
     - +62.7 ps
   * - scan link out of the snapshot flop into ``u_ring.pending[5]``/SI
     - at least +721.6 ps (sign-off's worst in shift mode)
     - +13.9 ps

No path missed the flow's 10 ps hold margin, so no spare buffer was used and
no hold fix was made. The worst setup path of the block stays where it was.

Project checks
--------------

Every project check of the part passed on this layout: metal-check-targets
(scan_flops "17354 scan flops, 9 plain flops in reset synchronizers, 54
tied-off spares, 2 spares behind a scan mux, 0 elsewhere"), metal-scan-shift,
metal-scan-en-delay, metal-reset-x, metal-check-model, metal-check-model-bad
(pair out fails at -227.0 ps on the slowed model, as it must), metal-map-bad
(the ECO stops on "spare_c50_xor2 input A is already in use") and
metal-scan-mux-bad (with the snapshot mux's scan input moved to the tie,
check-targets fails with "1 spares behind a scan mux, 1 elsewhere:
spare_c53_dff").

Function, power and drop
------------------------

A second partial run, ``signoff run signoff/posadas_clb_metal.toml --only
lock,design,bench,coverage,mutants,gatesim,power,ir,goals,record --record -j 4``
(folder ``build/signoff/metal_function``), ran release 1.4's testbench: all 12 bench
runs pass, with 100% of lines and branches covered, 27 of 30 and 20 of 20 of
sign-off's mutants caught (the three survivors are release 1.2's, as listed in
the README), and gatesim passes on the synthesized and final netlists. Logic
power on the workload is 21.903 mW against the start's 21.902 mW
(+0.001 mW), and the static drop is 0.56% (3.94 mV) of the rail. goals ended in error
there only because that run had no slack or area figures, and record wrote
the part's first rows into runs/signoff.csv. DRC beyond sign-off's own draw
is run 35, and the whole sign-off is run 37.
