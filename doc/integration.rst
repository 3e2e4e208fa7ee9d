==============================
Posadas-CLB integration notes
==============================

Posadas-CLB is delivered as one flat hard macro, ``posadas_clb``, and the node
chip carries four identical copies, each feeding a quarter of the interaction
pipelines. These notes cover what the chip needs in order to place, connect,
time and power the block. Port behaviour is given in the interface
specification, and the block's internals in the Posadas-CLB specification.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - the routed block with the SRAM macros merged
   * - LEF
     - outline, pins and obstructions, with M1 to M7 blocked except at pins
       and the M8 and M9 supply straps as pins
   * - Liberty, SS
     - 0.63 V, 100 C, written from the routed block with extracted parasitics
   * - Liberty, FF
     - 0.77 V, 0 C, for hold at the chip level, written in a session of its
       own
   * - netlist
     - the final netlist, with scan stitched
   * - SPEF
     - extracted parasitics of the routed block, for flat timing at the chip
   * - SDC
     - the block's constraints in both modes (``func`` and ``shift``)

The Liberty views are written from an SDC without ``set_driving_cell``, so that
the clock port's driver is not counted into each arc. The SRAM views in the
kit are typical only and we derate them by 10%. Any arc of the block's Liberty
that runs through an SRAM is therefore an estimate.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Place
   * - north
     - ``atom_valid``, ``atom_ready``, ``atom_data``, ``atom_last``,
       ``atom_scatter``
     - west half
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``
     - centre
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``
     - east part
   * - south
     - ``pair_valid``, ``pair_ready``, ``pair_data``, ``pair_mask``,
       ``pair_last``, ``scan_out``
     - centre
   * - west
     - ``fr_in[255:0]``
     - at the height of the bank row, on M6
   * - east
     - ``fr_out[255:0]``
     - at the height of the bank row, on M6

Port budgets are set for abutted or nearby neighbours and count from the mean
clock arrival at the block's port registers. The chip's clock skew between a
neighbour's registers and the block's therefore comes out of the outside
share.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Interface
     - Outside the block
     - Minimum delay
   * - atom input, in and out
     - 450 ps
     - 0 ps
   * - pair output, in and out
     - 500 ps
     - 0 ps
   * - ``fr_in``, ``fr_out``
     - 400 ps each
     - 0 ps
   * - ring, in and out
     - 4.0 ns of 10 ns
     - 0 ps

The block meets hold at FF against a neighbour path of 0 ps on all ports.

Clocks
======

``clk`` (1.0 ns) enters at the north centre, and ``ring_clk`` (10 ns) in the
east part of the north edge. The two are asynchronous, and the block needs no
phase relation between them. Neither clock is divided or generated inside the
block. The SRAM clock pins hang on the register tree of ``clk``, and the
block's insertion delay is in its Liberty views for the chip to balance
against. In scan shift both clocks run at 10 ns.

Resets
======

``rst_n`` and ``ring_rst_n`` are active low. Either may be asserted and
released at any time and in either order, with no relation to the other clock.
Each is synchronized inside the block, and the chip needs no synchronizer of its
own. A pulse of any length gives a full reset, but the reset's own clock must
run for it to take effect.

The reset reaches the logic through three flops, so every output changes only
right after a clock edge and is timed like any other output. With ``rst_n``
falling between ``clk`` edges 0 and 1, ``atom_ready`` and ``pair_valid`` fall
right after edge 2, and transfers at edges 1 and 2 still complete. The
receiver and the sender must count those with the abandoned frames. The
block's constraints bound the path from ``rst_n`` to the first flop to one
core period.

A core reset abandons the frames in flight, and their ``pair_last`` beats are
not sent. The pair receiver must treat a core reset as the end of any frame it
was receiving. A sender that starts again from a frame boundary after the
reset sets GRID bit 24 (frame start) in the first set it applies, and its first
frame is then taken. Otherwise records up to the next ``atom_last`` are dropped.
After a core reset the block comes up unconfigured. Software writes APPLY over the ring once (the ring shadow
survives), and ``atom_ready`` rises once the count memory is clear. A ring
reset alone leaves the data path running.

Force-return bus
================

The bus passes through exactly two register stages on ``clk``, so ``fr_out``
equals ``fr_in`` two cycles later. It has no reset and no enable and keeps
running through either reset. Bit k of ``fr_in`` and of ``fr_out`` sit at the
same height on the west and east edges, on M6, in the same order and pitch, so
that blocks in a row line up when abutted.

Each side has 400 ps outside the block. On the west side that covers the
neighbour's clock to output and the wire to ``fr_in``. On the east side it
covers the wire from ``fr_out`` and the neighbour's setup. Inside, the bus
uses about 545 ps from ``fr_in`` to the first stage and 510 ps from the second
stage to ``fr_out``, and crosses the bank row on M6 between the stages.

Register ring
=============

Nodes are daisy-chained, ``ring_out`` of one node to ``ring_in`` of the next,
and the last node's ``ring_out`` returns to the ring controller. Each node adds
one ``ring_clk`` register stage. A request reaches the node whose position in
the chain equals its hop count, counting the first node as 0. The chip's ring
order therefore fixes each binner's hop. All four binners read the same ID, and
software tells them apart by hop. While a node's ring reset is asserted its
``ring_out`` is 0, which the next node forwards as an invalid flit.

Scan
====

The block has 30 chains (``scan_in[29:0]`` on the north edge and
``scan_out[29:0]`` on the south). Chain 0 runs on ``ring_clk`` (289 flops) and
chains 1 to 29 on ``clk`` (583 or 584 flops each), and no chain mixes clocks. Shift runs both clocks at 10 ns with
``scan_en`` high. ``scan_en`` is held low in functional mode, and it also forces
all clock gates open. The block buffers ``scan_en`` inside, and the chip drives
it as one pin. The nine flops of the three reset synchronizers are not
scanned. The chain
order is written by the layout to ``scan_chains.txt`` beside the final DEF.

Supplies and IR drop
====================

``VDD`` and ``VSS`` are pins on the block's M8 and M9 straps. The chip connects
to the M9 straps from above. Signals use M1 to M7 only.

The static drop limit is 3% of the supply on each rail (21 mV at 0.7 V),
counted from the bumps to the cells, and the drops of the chip's grid and of
the block add. Measured from the block's own M9 pins at the power of the
workload run (80.2 mW at TT), the block takes 2.33% (16.3 mV) on its worst rail,
at the count memory, which leaves 0.67% (4.7 mV) for the chip's grid and bumps
above it. That share is tight, so the chip should feed the block's M9 straps
along their length rather than at their ends. The block's power assumes 3 mW
for each of the eight banks and 4 mW for the count memory, both estimates,
which are 56.3 mW of the total.

Still open
==========

* the DRC deck is run on 72 of the die's 360 windows, and the others are
  unchecked,
* characterised SRAM views, without which the macro timing, power and drop
  figures stay estimates.

The outline, pins, chains and views come from the layout of the last run in
``runs/``, and ``make views`` writes the LEF, SS and FF Liberty, netlist, SPEF
and SDC into ``build/posadas_clb/views``.
