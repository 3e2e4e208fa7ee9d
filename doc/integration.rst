==============================
Posadas-CLB integration notes
==============================

Posadas-CLB is delivered as one flat hard macro, ``posadas_clb``, of
230.904 x 144.180 um in ASAP7. The node chip carries four identical copies,
each feeding a quarter of the interaction pipelines. The force-return bus runs
straight through the block from west to east, so copies placed in a row abut
bus to bus. What the block does at its ports is given in the interface
specification, and how it is built in the Posadas-CLB specification.

Release 1.5 is the current release. It mends two function faults of release
1.4 on both parts, which are new layouts of the mended sources on release
1.2's outline, pins and grid. The section Release 1.5 gives what changed and
the figures of the new layouts. The sections after it describe releases 1.2
to 1.4. Their pins, abstract, ports and registers hold for release 1.5, while
their layout figures (clock insertion, scan chains, spare places, drop) are
those of the earlier layouts.

Release 1.2 is release 1.1's layout with the pass signature patched in as a
functional ECO. The layout and every view below come from that ECO (run 21),
and every figure we measured on them names its run, power and static drop
included. Release 1.1 stays reproducible from commit 3a42327. Release 1.3
adds a 1.2 GHz grade of the same block, with the same pins and LEF, and
the section The 1.2 GHz grade gives what differs for it.

Release 1.5
===========

Two faults of release 1.4 are mended, and nothing else changes at the ports
or in the registers. ID still reads 0xC1B0030C.

* A set that reaches the core now closes the input at once. The first record
  accepted after the set reached the core belongs to a frame that uses it, as
  the interface specification has always said. Release 1.4 could still take a
  record one or two ``clk`` edges later and run that frame on the old set.
* A frame whose last cell (n_x · n_y · n_z − 1) ends at an offset other than
  the record count is flagged bad on every grid. Release 1.4 checked cell 255,
  so on grids of fewer than 256 cells such a frame streamed.

Software that wrote a new set while frames were arriving, or that relied on
the bad-frame count for small grids, sees the specified behaviour now and
needs no change.

Both parts are new layouts from the full flow: ``make bugfix-layout`` at
1.0 GHz and ``make bugfix-layout-grade`` for the grade. Pins, pin order,
outline, supply pins and the M9 grid are release 1.2's, which sign-off's
frozen check holds, and the LEF of both parts is byte for byte
``views/posadas_clb.lef``. Cells, their places and the clock tree are new.
``make bugfix-views`` and ``make bugfix-views-grade`` write the views into
``build/posadas_clb_bugfix/views`` and ``build/posadas_clb_bugfix_1200/views``.
The timing models are committed in ``views/bugfix`` and
``views/bugfix/1200``.

Every port group passes through the new models at both corners
(``make FROM=bugfix check-model``, ``make FROM=bugfix_grade check-model``):

========  ==========================  =====================  =====================  ===================
Group     SS setup (ps)               SS hold (ps)           FF setup (ps)          FF hold (ps)
          1.0 GHz, grade              1.0 GHz, grade         1.0 GHz, grade         1.0 GHz, grade
========  ==========================  =====================  =====================  ===================
atom in   +231.2, +59.0               +67.8, +50.2           +368.7, +190.4         +27.3, +20.6
pair out  +181.0, +31.1               +66.3, +60.2           +306.2, +149.4         +29.7, +25.7
bus in    +314.5, +137.5              +57.5, +70.3           +445.8, +275.9         +20.1, +23.3
bus out   +310.0, +138.3              +68.9, +67.4           +435.9, +272.7         +30.6, +28.2
ring in   +5,083.9, +4,989.9          +57.4, +43.1           +5,366.5, +5,308.0     +21.9, +13.2
ring out  +5,514.8, +5,401.8          +81.1, +82.1           +5,608.2, +5,555.6     +36.0, +35.3
scan      +185.8, +78.0               +52.7, +43.0           +326.5, +186.4         +21.2, +18.3
========  ==========================  =====================  =====================  ===================

On the 1.0 GHz part the model's ``clk`` insertion is 255.8 ps at SS (229.8
to 281.9 ps) and 147.4 ps at FF, against the registers' skew of 36.9 ps at
SS. The grade's pair output group has the least setup margin of any group on
either part.

Each part has 30 chains, chain 0 on ``ring_clk`` and 29 on ``clk``: 17,420
scan flops at 1.0 GHz and 17,420 on the grade, with each part's 56 spare
flops among them. The chain tables are written by the flow
(``build/posadas_clb_bugfix/pnr/scan_chains.txt`` and the grade's), and the
shift simulation passed through every chain of both parts.

Both parts hold 56 spare clusters, each of NAND2, NOR2, XOR2, AO22, INV,
BUF2, BUF4 and a scan flop (``SDFHx1``) with a tie cell, all unused. The
flow places the clusters after global placement, and their places are in each
part's DEF under the names ``spare_cNN_*``.

Release 1.4
===========

The node's power controller stops ``clk`` of a binner that has no frame in
flight, and STATUS[5] tells it when it may. What software and the chip see:

* STATUS[5] reads 1 when the block was idle at the ``clk`` edge of the
  snapshot that the status copy shows: no record of a frame accepted whose
  ``pair_last`` beat is outstanding, nothing waiting to scatter, stream or
  leave on the pair link, no set pending and no clear of the count memory.
  A configured block between frames reads 1, although it sits in an open
  count pass waiting for the next frame's first record. The interface
  specification gives the definition, the table of cases and the copy's
  worst age. A record accepted on or after the snapshot's edge does not show
  in that snapshot, so the controller must hold ``atom_valid`` low from
  before the snapshot that it reads until ``clk`` is stopped.
* ID reads 0xC1B0030C at 12 match units on both parts (revision 0x03).
* Pins, pin order, outline, supply pins, cells and their places, and fill are
  each part's release, shape for shape (sign-off's frozen check keeps base
  layers, pins, pin order and outline). The LEF of both parts is byte for
  byte ``views/posadas_clb.lef``.
* Throughput, latency, the other registers and every port's function are
  unchanged.

``make metal-views`` and ``make metal-views-grade`` write the views of the
two parts into ``build/metal/views`` and ``build/metal_1200/views``. The
timing models are committed in ``views/metal`` (1.0 GHz) and
``views/metal/1200`` (grade), and each part's sign-off compares them with
what it has just built.

Timing models
-------------

Only the ring's read path gained logic, so only the ring input group moves.
Its worst setup arc now runs from ``ring_in`` through the new STATUS select to
``ring_out[5]`` and is 57.1 ps slower at SS on the 1.0 GHz part and 87.4 ps
on the grade, against a budget with about 4.9 ns to spare. Every group still
passes at both corners (``make metal-check-model``,
``make metal-check-model-grade``):

========  ======================  ===================  ======================  ===================
Group     SS setup (ps)           SS hold (ps)         FF setup (ps)           FF hold (ps)
          1.2, 1.4 at 1.0 GHz     1.2, 1.4             1.2, 1.4                1.2, 1.4
========  ======================  ===================  ======================  ===================
atom in   +159.2, +159.2          +60.9, +60.9         +321.3, +321.3          +21.3, +21.3
pair out  +173.0, +173.0          +70.3, +70.3         +300.5, +300.5          +34.2, +34.2
bus in    +326.0, +326.0          +56.4, +56.4         +448.5, +448.5          +21.3, +21.3
bus out   +298.5, +298.4          +65.8, +65.8         +430.3, +430.3          +31.8, +31.8
ring in   +5,008.5, +4,951.4      +43.2, +43.9         +5,330.1, +5,303.6      +14.2, +14.5
ring out  +5,471.3, +5,472.8      +80.1, +79.4         +5,588.2, +5,589.0      +36.8, +36.6
scan      +173.3, +173.2          +70.2, +70.2         +323.6, +323.6          +29.0, +29.0
========  ======================  ===================  ======================  ===================

========  ======================  ===================  ======================  ===================
Group     SS setup (ps)           SS hold (ps)         FF setup (ps)           FF hold (ps)
          1.3, 1.4 grade          1.3, 1.4             1.3, 1.4                1.3, 1.4
========  ======================  ===================  ======================  ===================
atom in   +73.2, +73.1            +55.9, +55.9         +203.8, +203.7          +20.1, +20.1
pair out  +56.9, +56.9            +60.5, +60.5         +170.3, +170.3          +24.9, +24.9
bus in    +135.3, +135.3          +50.8, +50.8         +272.6, +272.6          +19.9, +19.9
bus out   +146.2, +146.2          +74.9, +74.9         +274.7, +274.7          +33.9, +33.9
ring in   +5,063.6, +4,976.2      +47.8, +47.9         +5,362.7, +5,318.9      +17.6, +17.6
ring out  +5,522.2, +5,521.2      +74.1, +74.0         +5,611.4, +5,610.9      +32.5, +32.5
scan      +73.5, +73.5            +42.1, +42.1         +177.0, +177.0          +15.3, +15.3
========  ======================  ===================  ======================  ===================

Scan
----

Both new flops of each part are scan flops in chains of their own clock, and
every chain still inverts once for each flop it holds, as the shift
simulation measured on both parts:

===========  ==============================================  ==============================================
Part         Snapshot flop                                   Status copy flop
===========  ==============================================  ==============================================
1.0 GHz      ``spare_c53_dff``, chain 3 after                ``spare_c52_dff``, chain 0 after
             ``u_ring.grid_cells[7]``, 584 flops, true       ``u_ring.status_copy_signature``, 291 flops,
                                                             inverted
grade        ``spare_c50_dff``, chain 13 as before, 590      ``spare_c51_dff``, out of chain 11 (589 flops,
             flops, true                                     inverted) into chain 0 after
                                                             ``u_ring.apply_transfer[0]``, 291, inverted
===========  ==============================================  ==============================================

On the 1.0 GHz part the spares are plain ``DFFHQNx1`` flops, and each takes
its scan input through its cluster's AO22, selected by ``scan_en`` and its
inverse from the cluster's INVx2. That mux inverts nothing, so the flop's
``QN`` inverts as a scan flop's does. The chain tables are written by the ECO
(``build/metal/pnr/scan_chains.txt`` and ``build/metal_1200/pnr/``), and
the 1.0 GHz part now has 17,356 flops in its chains, the grade 17,410.

Spare cells
-----------

The clusters with spares in use are listed below. Every other cluster of
both parts still holds all eight spare cells and its tie cell.

=========  ====================================  ====================================
Cluster    1.0 GHz part: used, left              Grade: used, left
=========  ====================================  ====================================
c38        nor2, inv, ao22; nand2, xor2, buf2,   none
           buf4, dff
c39        inv, ao22; nand2, nor2, xor2, buf2,   none
           buf4, dff
c44        none                                  nand2, nor2, xor2, ao22; inv, buf2,
                                                 buf4, dff
c49        none                                  nand2, nor2, inv, ao22; xor2, buf2,
                                                 buf4, dff
c50        nand2, nor2, xor2, ao22; inv, buf2,   nand2, inv, dff; nor2, xor2, ao22,
           buf4, dff                             buf2, buf4
c51        nand2, nor2, inv, ao22; xor2, buf2,   nor2, inv, ao22, dff; nand2, xor2,
           buf4, dff                             buf2, buf4
c52        nor2, inv, ao22, dff; nand2, xor2,    nor2, inv, ao22; nand2, xor2, buf2,
           buf2, buf4                            buf4, dff
c53        nand2, inv, ao22, dff; nor2, xor2,    none
           buf2, buf4
=========  ====================================  ====================================

The 1.0 GHz part used 21 of its 448 spare cells and has 427 left (54 flops
among them), and the grade used 18 and has 430 left (54 flops). Note that the
cluster numbers of the two parts name different places: the grade's c44 is
its count unit's cluster, and its grid row at 132 um runs from c45 to c55.

Changes in release 1.2
======================

What software and the chip see:

* ID reads 0xC1B0020C at 12 match units (revision 0x02; releases 1.0 and
  1.1 read 0x01).
* A frame whose scatter pass carries different records from its count pass
  is flagged bad, as the other causes are, even when the record counts and
  the range check agree. The sender must therefore send the same records in
  both passes, in any order. The interface specification gives the rule and
  what it detects and misses (section Pass signature).
* STATUS[4] gives the cause of the last frame flagged bad: 1 when its two
  signatures differed.
* Pins, pin order, outline, the supply pins and the bus pins are those of
  release 1.1, shape for shape (sign-off's frozen check), and the LEF is
  byte for byte release 1.1's.
* The scan chains are longer (see Scan), and chain 0 no longer inverts.
* Throughput, latency, the other registers and every port's function are
  unchanged.

The timing models change only a little, since no port path was patched
except the read data of the ring. The latest clock-tree path of ``clk`` is
19.8 ps later at SS (283.1 ps) and 7.4 ps later at FF (163.2 ps), because
the new flops of the signature under the count unit's update gate are the
latest sinks. Its earliest path is unchanged. ``make check-model`` counts the
port budgets from the midpoint of the two, which moves by 9.9 ps at SS and
3.7 ps at FF, so its margins move by about that much in one direction or the
other, although only 140 of 17,070 registers are new and their mean hardly
moves. Every group still
passes at both corners:

========  ==================  =================  ==================  =================
Group     SS setup (ps)       SS hold (ps)       FF setup (ps)       FF hold (ps)
          1.1, 1.2            1.1, 1.2           1.1, 1.2            1.1, 1.2
========  ==================  =================  ==================  =================
atom in   +160.4, +159.2      +59.1, +60.9       +325.3, +321.3      +26.0, +21.3
pair out  +183.6, +173.0      +60.9, +70.3       +304.5, +300.5      +33.1, +34.2
bus in    +336.4, +326.0      +47.0, +56.4       +452.4, +448.5      +17.8, +21.3
bus out   +289.4, +298.5      +75.9, +65.8       +427.1, +430.3      +35.4, +31.8
ring in   +5,010.5, +5,008.5  +42.1, +43.2       +5,331.0, +5,330.1  +13.6, +14.2
ring out  +5,472.2, +5,471.3  +80.8, +80.1       +5,588.8, +5,588.2  +37.2, +36.8
scan      +197.7, +173.3      +51.3, +70.2       +327.4, +323.6      +19.4, +29.0
========  ==================  =================  ==================  =================

Spare cells
-----------

The ECO placed 504 spare cells in 56 clusters for later metal-only changes.
Every cluster holds one each of NAND2x1, NOR2x1, INVx2, XOR2x1, AO22x1 (a
2:1 mux with the cluster's inverter), BUFx2, BUFx4 and DFFHQNx1, all LVT,
named ``spare_cNN_nand2``, ``_nor2``, ``_inv``, ``_xor2``, ``_ao22``,
``_buf2``, ``_buf4`` and ``_dff``, and a TIELOx1 (``spare_cNN_tie``) whose
net ``spare_cNN_low`` ties every input of the cluster, the flop's clock
included. Outputs are open. The clusters lie on a grid of 18.9 by 20.0 um
over the standard cells, clear of the memories, the bank channels, the bus
columns and the register file's region, and four more sit at the match
units (east and west), the count unit and the stream engine. The spare flop
is not a scan flop and is in no chain, so a change that uses it must add it
to a chain. Centres, from the ECO's ``spares.txt``:

=========================  =========================  =========================  =========================
Cluster, x, y (um)         Cluster, x, y (um)         Cluster, x, y (um)         Cluster, x, y (um)
=========================  =========================  =========================  =========================
c00 11.6, 12.2             c01 30.5, 12.2             c02 49.4, 12.2             c03 68.2, 12.2
c04 87.1, 12.2             c05 106.0, 12.2            c06 124.9, 12.2            c07 143.8, 12.2
c08 162.7, 12.2            c09 181.5, 12.2            c10 200.4, 12.2            c11 219.3, 12.2
c12 11.6, 32.1             c13 30.5, 32.1             c14 49.4, 32.1             c15 68.2, 32.1
c16 87.1, 32.1             c17 143.8, 32.1            c18 162.7, 32.1            c19 181.5, 32.1
c20 200.4, 32.1            c21 219.3, 32.1            c22 204.8, 44.6 (m. east)  c23 24.8, 44.9 (m. west)
c24 11.6, 52.1             c25 49.4, 52.1             c26 68.2, 52.1             c27 87.1, 52.1
c28 143.8, 52.1            c29 162.7, 52.1            c30 181.5, 52.1            c31 219.3, 52.1
c32 11.6, 112.0            c33 30.5, 112.0            c34 49.4, 112.0            c35 68.2, 112.0
c36 87.1, 112.0            c37 124.9, 112.0           c38 162.7, 112.0           c39 181.5, 112.0
c40 200.4, 112.0           c41 219.3, 112.0           c42 105.6, 114.3 (count)   c43 134.8, 114.4 (stream)
c44 11.6, 132.0            c45 30.5, 132.0            c46 49.4, 132.0            c47 68.2, 132.0
c48 87.1, 132.0            c49 106.0, 132.0           c50 124.9, 132.0           c51 143.8, 132.0
c52 162.7, 132.0           c53 181.5, 132.0           c54 200.4, 132.0           c55 219.3, 132.0
=========================  =========================  =========================  =========================

The 1.2 GHz grade
=================

Release 1.3 adds a faster part for the same place on the die. It is a layout
of its own, built from release 1.2's sources with ``clk`` at 833 ps
(1.2 GHz), and it keeps release 1.2's function, registers, throughput and
ID. Both parts read ID 0xC1B0020C, so software cannot tell them apart over
the ring. The rest of these notes holds for the grade as well, except for
what this section gives. Its figures come from the grade's final layout
(run 26).

What the chip sees differently:

* ``clk`` runs at 833 ps at SS, with the same uncertainties and OCV. The
  ring clock and scan shift stay at 10 ns.
* The port budgets keep their picoseconds (atom 450 ps, pair 500 ps, bus
  400 ps, ring 4.0 ns), so the block's own share of each ``clk`` cycle is
  167 ps shorter. The constraints bound the reset pins and the crossings to
  one core period of the grade, 833 ps.
* Outline, pins, pin order and supply pins are release 1.2's, shape for
  shape (sign-off's frozen check against release 1.2's final layout), and
  the grade's LEF is byte for byte ``views/posadas_clb.lef``.
* The timing models, clock insertion, scan chains, spare cells and power are
  the grade's own, as given below.

``make grade-views`` writes the grade's views into
``build/posadas_clb_1200/views/`` from its final layout, under the file names
of Hand-off views. ``views/1200/`` holds its two timing models for commit,
and every whole sign-off of the grade compares them, and its LEF with
release 1.2's, with what it has just built. The constraints come from
``constraints/posadas_clb_1200_func.sdc`` and ``_shift.sdc``, and the chain
order is in ``build/posadas_clb_1200/pnr/scan_chains.txt``. The models of
both parts name the cell ``posadas_clb``, so the chip must read the views of
one part only.

Timing models
-------------

The table compares the grade's models with release 1.2's at the worst port
of each group. As in Force-return bus, the inputs are driven by a BUFx4 and
each output is loaded with 10 fF, and every figure counts from the edge at
the block's clock pin (``ring_clk`` for the ring ports, ``clk`` for the
others). Setup is how long before the edge an input must arrive, and hold
how long after the edge it must stay. A negative setup lets the data arrive
after the edge.

============================  =======  =========  =======  =======  =========  =======
Figure (ps)                   SS, 1.2  SS, grade  Change   FF, 1.2  FF, grade  Change
============================  =======  =========  =======  =======  =========  =======
atom inputs, setup            35.6     5.0        -30.6    3.4      -5.8       -9.2
atom inputs, hold             168.9    182.9      +14.0    106.9    110.3      +3.4
``atom_ready``, latest        570.5    453.6      -116.9   320.1    251.9      -68.2
``atom_ready``, earliest      396.3    395.4      -0.9     225.8    217.8      -8.0
``pair_ready``, setup         32.3     -29.4      -61.7    16.9     -22.9      -39.8
``pair_ready``, hold          158.8    177.3      +18.5    91.3     105.6      +14.3
pair outputs, latest          483.9    443.7      -40.2    276.7    253.8      -22.9
pair outputs, earliest        368.6    361.8      -6.8     206.4    207.5      +1.1
``fr_in``, setup              -25.9    -11.5      +14.4    -33.5    -26.7      +6.8
``fr_in``, hold               175.8    194.2      +18.4    108.5    113.6      +5.1
``fr_out``, latest            485.5    479.8      -5.7     263.9    255.0      -8.9
``fr_out``, earliest          357.1    377.0      +19.9    203.9    208.6      +4.7
``ring_in``, setup            549.6    448.0      -101.6   287.1    226.2      -60.9
``ring_in``, hold             74.7     112.1      +37.4    50.6     72.8       +22.2
``ring_out``, latest          338.9    330.7      -8.2     177.2    179.7      +2.5
``ring_out``, earliest        243.0    285.8      +42.8    135.8    161.2      +25.4
``scan_in``, setup            72.9     -45.0      -117.9   22.0     -35.7      -57.7
``scan_in``, hold             159.1    195.8      +36.7    98.9     114.7      +15.8
``scan_out``, latest          477.3    452.0      -25.3    263.3    252.8      -10.5
``scan_out``, earliest        374.4    361.6      -12.8    208.2    209.9      +1.7
============================  =======  =========  =======  =======  =========  =======

At SS the setup figures and the latest outputs fall in every group but
``fr_in``, which must now arrive 14.4 ps earlier. They fall most at
``atom_ready`` and at the ``scan_in`` and ``ring_in`` captures. The hold
figures rise at every input, by 14.0 to 37.4 ps at SS and 3.4 to 22.2 ps at
FF, and the earliest outputs of the bus and the ring come later, as do the
earliest clock paths (Clocks below). Take ``pair_ready`` at SS as an
example. Release 1.2's model needs it 32.3 ps before the edge at the pin and
held for 158.8 ps after it. The grade's takes it up to 29.4 ps after the
edge but needs it held for 177.3 ps.

``make check-model`` with the grade's constraints gives the margins below at
833 ps, beside release 1.2's at 1,000 ps from Port budgets. Every group
passes at both corners. The setup margins are smaller, because the budgets
keep their picoseconds in a shorter cycle. The FF hold margins, which the
chip may leave as clock skew between a neighbour and the block, stay within
5 ps of release 1.2's except in the pair output group (24.9 against 34.2 ps)
and the scan group (15.3 against 29.0 ps).

========  ==================  =================  ==================  =================
Group     SS setup (ps)       SS hold (ps)       FF setup (ps)       FF hold (ps)
          1.2, grade          1.2, grade         1.2, grade          1.2, grade
========  ==================  =================  ==================  =================
atom in   +159.2, +73.2       +60.9, +55.9       +321.3, +203.8      +21.3, +20.1
pair out  +173.0, +56.9       +70.3, +60.5       +300.5, +170.3      +34.2, +24.9
bus in    +326.0, +135.3      +56.4, +50.8       +448.5, +272.6      +21.3, +19.9
bus out   +298.5, +146.2      +65.8, +74.9       +430.3, +274.7      +31.8, +33.9
ring in   +5,008.5, +5,063.6  +43.2, +47.8       +5,330.1, +5,362.7  +14.2, +17.6
ring out  +5,471.3, +5,522.2  +80.1, +74.1       +5,588.2, +5,611.4  +36.8, +32.5
scan      +173.3, +73.5       +70.2, +42.1       +323.6, +177.0      +29.0, +15.3
========  ==================  =================  ==================  =================

Clocks
------

The grade's models give the clock tree delays below, with each clock pin
driven by a BUFx4. Against release 1.2's, the earliest ``clk`` path is
15.1 ps later at SS and the latest 3.3 ps later, the ``ring_clk`` tree is
40.5 to 48.5 ps later, and both clock pins load the chip's tree with about
half the capacitance.

============  ======  ========  ======  ========  ===============
Clock         Corner  Earliest  Latest  Midpoint  Pin capacitance
============  ======  ========  ======  ========  ===============
``clk``       SS      233.6     286.4   260.0     7.1 to 7.4 fF
``clk``       FF      133.0     160.6   146.8     7.3 to 7.6 fF
``ring_clk``  SS      173.7     182.9   178.3     2.6 to 2.9 fF
``ring_clk``  FF      102.0     108.5   105.3     2.8 to 3.1 fF
============  ======  ========  ======  ========  ===============

On the final layout, check-targets reads the latest arrival at the ``clk``
registers from the clock port, with the constraints' driver and their 5%
late derate, at 267.1 to 297.2 ps at SS (mean 280.4 ps, 30.2 ps of skew over 17,126 registers)
and 149.7 to 169.2 ps at FF (mean 160.7 ps, 19.5 ps of skew). Release 1.2's
final layout read 261.0 to 316.4 ps at SS (run 21). The memories take their
edge within +31.6 ps of the registers' mean, and the ``ring_clk`` registers
have a mean of 195.7 ps with 1.7 ps of skew at SS. As for release 1.2, the
port budgets count from the registers' mean and ``make check-model`` from
the midpoint.

Scan
----

The grade has the same 30 chains and scan pins. Every flop is a scan flop
except the nine flops of the reset synchronizers, which gives 17,410 scan
flops, the 56 spare flops among them. The scan shift simulation measured
each chain's length and inversion (run 26):

============  =====  ===============  ==================================================
Clock         Flops  At ``scan_out``  Chains
============  =====  ===============  ==================================================
``ring_clk``  290    true             0
``clk``       590    true             2, 4, 5, 7, 8, 10, 11, 13, 14, 16, 17, 19, 20, 22,
                                      23, 25, 26, 28, 29
``clk``       591    inverted         1, 3, 6, 9, 12, 15, 18, 21, 24, 27
============  =====  ===============  ==================================================

The longest chain loads in 591 cycles (5.91 us). The ``scan_en`` tree
reaches the last of its 17,781 pins 2,196.3 ps after the block's pin at SS
without derate, and 2,271.6 ps with the worst SE setup (run 26), so the
tester must change ``scan_en`` at least that long before the next edge of
either clock.

Spare cells
-----------

The grade places 504 spare cells in 56 clusters with the global placement,
so that the clock tree and the detailed placer work around them. A cluster
holds the cells of release 1.2's clusters under the same names, except that
its flop is an ``SDFHx1`` scan flop with its clock on ``clk``, its scan
enable on ``scan_en`` and its scan input and output in a ``clk`` chain. A
change that uses it therefore keeps scan coverage. The flop's data input is
tied low through the cluster's tie cell (net ``spare_cNN_low``), as are the
inputs of the other cells, whose outputs are open. The place stage sized
the flop of c38 up to ``SDFHx2``. The clusters lie on the same 18.9 by
20.0 um grid, clear of the same regions, with four more at the match units
(east and west), the count unit and the stream engine, but their points are
not all release 1.2's. Centres, from the grade's ``spares.txt``:

=========================  =========================  =========================  =========================
Cluster, x, y (um)         Cluster, x, y (um)         Cluster, x, y (um)         Cluster, x, y (um)
=========================  =========================  =========================  =========================
c00 11.6, 12.2             c01 30.5, 12.2             c02 49.4, 12.2             c03 68.2, 12.2
c04 87.1, 12.2             c05 106.0, 12.2            c06 124.9, 12.2            c07 143.8, 12.2
c08 162.7, 12.2            c09 181.5, 12.2            c10 200.4, 12.2            c11 219.3, 12.2
c12 11.6, 32.1             c13 30.5, 32.1             c14 49.4, 32.1             c15 87.1, 32.1
c16 143.8, 32.1            c17 162.7, 32.1            c18 181.5, 32.1            c19 200.4, 32.1
c20 219.3, 32.1            c21 74.9, 34.8 (m. west)   c22 175.1, 44.8 (m. east)  c23 11.6, 52.1
c24 30.5, 52.1             c25 49.4, 52.1             c26 68.2, 52.1             c27 87.1, 52.1
c28 143.8, 52.1            c29 162.7, 52.1            c30 200.4, 52.1            c31 219.3, 52.1
c32 11.6, 112.0            c33 30.5, 112.0            c34 49.4, 112.0            c35 68.2, 112.0
c36 87.1, 112.0            c37 124.9, 112.0           c38 143.8, 112.0           c39 162.7, 112.0
c40 181.5, 112.0           c41 200.4, 112.0           c42 219.3, 112.0           c43 115.0, 114.8 (stream)
c44 86.1, 124.7 (count)    c45 11.6, 132.0            c46 30.5, 132.0            c47 49.4, 132.0
c48 68.2, 132.0            c49 106.0, 132.0           c50 124.9, 132.0           c51 143.8, 132.0
c52 162.7, 132.0           c53 181.5, 132.0           c54 200.4, 132.0           c55 219.3, 132.0
=========================  =========================  =========================  =========================

Power and static drop
---------------------

Power on the workload run at 833 ps is 94.38 mW at TT (run 26): 67.22 mW in
the memories, taken at 3.6 mW a bank and 4.8 mW for the count memory (the
same energy per access at 1.2 times the rate), and 27.16 mW of logic, of
which the clock network takes 7.21 mW, the flops 12.38 mW and the other
cells 7.57 mW. Release 1.2 draws 78.2 mW with 21.9 mW of logic. Leakage at
TT is 0.088 mW in LVT cells, 0.032 mW in SLVT cells and 1.16 mW in the
memories, against 0.086, 0.030 and 1.16 mW in release 1.2.

=======  ================================  ===============  =======================================
Rail     Block, from its M9 pins (run 26)  Block's share    Left for the chip, bumps to the M9 pins
=======  ================================  ===============  =======================================
``VDD``  0.68% (4.73 mV)                   1% (7 mV)        2.32%
``VSS``  0.62% (4.34 mV)                   1% (7 mV)        2.38%
=======  ================================  ===============  =======================================

The worst VDD drop is at the count memory again, and the worst VSS drop at a
clock buffer of match unit 2 (x 41.3, y 83.2 um). The grade draws about 1.2
times release 1.2's current, so the drops along M9 that Abstract gives grow
by about that factor, to about 3.5 mV on the strap over the count memory by
our estimate.

The grade's paths through the memories, its power and its drop are estimates
for the same reasons as release 1.2's (Estimates and unchecked items).
Sign-off's own draw of 72 DRC windows found no marker beyond the stock
classes on the grade's layout (run 26), and twelve more draws brought the
windows checked to 254 of 360, with 97.4% of the logic cells (run 30).

Hand-off views
==============

``make eco-views`` writes every view into ``build/eco/views/`` from the ECO's
final layout. ``make release-views`` copies the abstract and both timing
models into ``views/``, where they are committed, and every whole sign-off
compares the committed copies with the ones it has just built.

================  ==========================================  ==========================================
View              File                                        Content
================  ==========================================  ==========================================
abstract          ``posadas_clb.lef``, also in ``views/``     outline, signal and supply pins,
                                                              obstructions
timing model, SS  ``posadas_clb_SS.lib``, also in ``views/``  0.63 V, 100 C, functional mode, from the
                                                              routed block with extracted parasitics
timing model, FF  ``posadas_clb_FF.lib``, also in ``views/``  0.77 V, 0 C, functional mode, for hold
layout            ``posadas_clb.gds``                         routed block with fill, the cells' layouts
                                                              merged
netlist           ``posadas_clb.v``                           final netlist with the scan chains
                                                              stitched, fill left out
parasitics        ``posadas_clb_SS.spef``,                    extracted wires, for flat timing
                  ``posadas_clb_FF.spef``
constraints       ``posadas_clb_func.sdc``,                   each mode, as read on the final layout
                  ``posadas_clb_shift.sdc``
scan chain order  ``build/eco/pnr/scan_chains.txt``           each chain's flops from ``scan_in`` to
                                                              ``scan_out``, written by the ECO patch
================  ==========================================  ==========================================

The timing models cover the functional mode only and hold no driver of the
block's ports, so the chip times its own drivers. Scan shift is timed flat,
with the netlist, the parasitics and the shift constraints. The kit has one
set of RC rules, so both parasitics files hold the same extraction. The kit
ships no layout for the SRAM macros, and the GDS holds the nine memories as
their LEF views only. The chip must merge the memories' own layout before its
DRC and LVS.

Abstract
========

Signal pins sit on the die edge, on M5 along the north and south edges and on
M6 along the west and east edges. An M5 pin is 0.024 um wide and 0.084 um
deep, and an M6 pin 0.032 um wide and 0.070 um deep. Pins are at least two
tracks apart (0.096 um on M5, 0.128 um on M6), and every group but the ring
uses every other track. Positions are pin centres, x from the west edge and y
from the south edge.

=====  ==================================================  =====  ================================
Edge   Ports                                               Layer  Along the edge (um)
=====  ==================================================  =====  ================================
north  ``atom_valid``, ``atom_scatter``, ``atom_ready``,   M5     x 90.540 to 96.972
       ``atom_last``, ``atom_data[63:0]`` (68 pins)
north  ``clk``                                             M5     x 111.756
north  ``rst_n``                                           M5     x 115.788
north  ``scan_en``, then ``scan_in[29:0]``                 M5     x 121.932, then 126.444 to 129.228
north  ``ring_rst_n``                                      M5     x 138.636
north  ``ring_clk``, ``ring_in[47:0]`` and                 M5     x 141.228 to 154.956
       ``ring_out[47:0]`` interleaved
south  ``pair_data[43:0]``, ``pair_last``,                 M5     x 69.324 to 73.932
       ``pair_mask[1:0]``, ``pair_ready``, ``pair_valid``
       (49 pins)
south  ``scan_out[29:0]``                                  M5     x 144.684 to 147.468
west   ``fr_in[255:0]``                                    M6     y 62.736 to 95.376
east   ``fr_out[255:0]``                                   M6     y 62.736 to 95.376
=====  ==================================================  =====  ================================

Bit k of ``fr_in`` and bit k of ``fr_out`` sit on the same M6 track, at
y = 62.736 + 0.128·k um, with bit 0 lowest. The pins lie inside the height of
the bank row (y 58.080 to 100.080 um), so a neighbour's bus meets the block bit
for bit when the two abut at the same y.

The LEF obstructs every metal layer, M1 to M9, over the whole block. The chip
can route nothing across the block, and it reaches the block's supply only at
the M9 pin shapes, from above.

=======  ===============  ======  ==========  ==========  =====================  =================
Net      Layer            Straps  Width (um)  Pitch (um)  Centres (um)           Extent (um)
=======  ===============  ======  ==========  ==========  =====================  =================
``VDD``  M9, vertical     21      1.6         10.8        x = 7.106 + 10.8·k     y 2.151 to 142.029
``VSS``  M9, vertical     21      1.6         10.8        x = 12.506 + 10.8·k    y 1.860 to 142.029
=======  ===============  ======  ==========  ==========  =====================  =================

The M8 straps (1.6 um at 5.4 um a net) lie under the M9 straps inside the
block and are not pins. The pair at k = 8 (VDD at x = 93.506, VSS at 98.906)
lies over the count memory, which draws the most current for its area.

Sign-off measures the block's drop with every M9 strap as an ideal source
along its whole length, so the chip must feed each strap along its length.
An M9 strap is 0.25 ohm/um, and one fed only at its ends adds about 21 mV at
mid-height on a strap carrying 4.7 mA, and about 40 mV on the strap over the
count memory, more than the whole 3%. Run Pad-layer straps across the block
no more than 20 um apart, with a V9 array at every crossing of a strap of the
same net. The drop along M9 between those crossings then stays under about
0.4 mV on most straps and 2.9 mV on the one over the count memory, and it
belongs to the chip's share, on top of the block's own.

Clocks
======

``clk`` (1.0 ns) and ``ring_clk`` (10 ns) are asynchronous, and the block
needs no phase relation between them. The SRAM clock pins hang on the register
tree of ``clk``.

The timing models give the clock tree delay from each clock pin as its
earliest and latest clock pin inside, for the rising edge. The table gives
them with the pin driven by a BUFx4, as the block's own constraints assume,
beside the mean over the registers measured on release 1.1's layout without
derate (16,931 registers on ``clk`` and 292 on ``ring_clk``, run 18). The
models are release 1.2's (run 21). Delays are in ps.

============  ======  ========  ======  ========  ===============  ===============
Clock         Corner  Earliest  Latest  Midpoint  Registers' mean  Pin capacitance
============  ======  ========  ======  ========  ===============  ===============
``clk``       SS      218.5     283.1   250.8     239.5            14.0 to 14.3 fF
``clk``       FF      126.1     163.2   144.7     135.8            14.3 to 14.6 fF
``ring_clk``  SS      125.2     142.4   133.8     133.7            5.6 to 5.9 fF
``ring_clk``  FF      72.9      83.5    78.2      77.1             5.8 to 6.1 fF
============  ======  ========  ======  ========  ===============  ===============

The chip treats each clock pin as a sink with a fixed insertion delay and
balances its tree so that the block's registers take each edge with the
neighbours' registers. We recommend balancing to the registers' mean, because
the port budgets count from it. The models give no mean, so ``make check-model`` takes the midpoint instead.
In release 1.1 the two differed by at most 5.2 ps. In release 1.2 the
latest path is a new sink of the ECO, so the midpoint lies 11.3 ps above
release 1.1's mean at SS and 8.9 ps at FF, while the 140 new registers move
the mean itself by about 0.2 ps by our estimate (not measured again). The margins below count from the midpoint, so each can be off by about that
much in either direction.

Port budgets
============

Each port budget gives the neighbour a share of the cycle outside the block,
counted from the mean clock arrival at the block's registers, and the chip's
skew between a neighbour's registers and the block's comes out of that share.
The functional constraints refer the budgets to the clock pin of a register
near that mean (``u_match[0].u_unit.keep_2`` on ``clk``,
``u_ring.status_copy[30]`` on ``ring_clk``).

==============================  ==========================  =========================
Interface                       Outside the block, at most  Outside the block, at least
==============================  ==========================  =========================
atom input, in and out          450 ps                      0 ps
pair output, in and out         500 ps                      0 ps
``fr_in``, ``fr_out``           400 ps each                 0 ps
ring, in and out                4.0 ns of 10 ns             0 ps
scan ports, functional mode     500 ps                      0 ps
scan ports, shift mode          4.0 ns of 10 ns             0 ps
==============================  ==========================  =========================

``make check-model`` puts the neighbours' side of each budget around the
timing models, one corner a session, with 30 ps of setup and 10 ps of hold
uncertainty on ``clk``, 300 ps of setup uncertainty on ``ring_clk`` and 5% OCV
on the insertion delay. On release 1.2's models (run 21) it gives the worst
slack below, in ps, and release 1.1's figures stand beside them in Changes in
release 1.2. No port
group's path passes through an SRAM, so none of these figures rests on the
memories' views.

========  =====  ========  =======  ========  =======
Group     Ports  SS setup  SS hold  FF setup  FF hold
========  =====  ========  =======  ========  =======
atom in   68     +159.2    +60.9    +321.3    +21.3
pair out  49     +173.0    +70.3    +300.5    +34.2
bus in    256    +326.0    +56.4    +448.5    +21.3
bus out   256    +298.5    +65.8    +430.3    +31.8
ring in   48     +5,008.5  +43.2    +5,330.1  +14.2
ring out  48     +5,471.3  +80.1    +5,588.2  +36.8
scan      60     +173.3    +70.2    +323.6    +29.0
========  =====  ========  =======  ========  =======

The hold margins at FF are what the chip may leave as clock skew between a
neighbour and the block when the neighbour's path is 0 ps. A copy of the SS
model with the setup arc of ``pair_ready`` made 400 ps slower fails the check
in the pair output group at -216.4 ps (``make check-model-bad``, run 18).

Force-return bus
================

The bus passes through two register stages on ``clk``
(``u_fr.first_stage`` and ``u_fr.fr_out``), so ``fr_out`` equals ``fr_in``
two cycles later. It has no reset and no enable, keeps running through either
reset and holds unknown values for the first two cycles after power-up. The
first stage is placed in a column west of bank 0 (x 5.886 to 21.708 um) and
the second in a column east of bank 7 (x 209.196 to 228.258 um), both level
with the bank row (y 58.050 to 99.900 um). The long run over the banks
therefore lies between the two stages, and each port sees only the short hop
to its column.

Release 1.1's timing models gave the figures below for the worst bit, with the
pins driven by a BUFx4 and each output loaded with 10 fF (run 18). The bus's
paths are untouched by the ECO of release 1.2. The first two
columns count from the edge at the block's ``clk`` pin, as the Liberty does.
The last two count from the registers' edge with the tree balanced to the
registers' mean, which is the pin's edge plus 239.5 ps (SS) or 135.8 ps (FF).
A negative setup lets the data arrive after the edge, and a negative hold lets
it change before the edge.

====================================  =======  =======  =============  =============
Figure (ps)                           SS, pin  FF, pin  SS, registers  FF, registers
====================================  =======  =======  =============  =============
``fr_in`` setup, before the edge      -25.7    -33.5    213.8          102.3
``fr_in`` hold, after the edge        175.9    108.5    -63.7          -27.3
``fr_out`` clock to output, latest    485.2    263.7    245.7          127.9
``fr_out`` clock to output, earliest  356.7    203.6    117.1          67.9
====================================  =======  =======  =============  =============

Take the west side at SS as an example. A neighbour that launches at the
registers' edge must deliver ``fr_in`` by 1,000 − 213.8 = 786.2 ps, less the
30 ps of setup uncertainty, and the budget only asks it to be there by 400 ps.
The bus groups of ``make check-model`` give the margins with OCV and
uncertainty counted.

Resets
======

``rst_n`` and ``ring_rst_n`` are active low. Either may be asserted and
released at any time, in either order and with no relation to either clock.
Each is taken by the first flop of a three-flop synchronizer, so the chip
needs none of its own, and the logic sees the reset only at edges of its own
clock, which must run for the reset to take effect.

====================  ======================================  ======================================
Reset                 ``rst_n``                               ``ring_rst_n``
====================  ======================================  ======================================
Synchronizers         ``u_rst_core`` on ``clk``               ``u_rst_ring`` on ``ring_clk``, and
                                                              ``u_rst_ring_core`` on ``clk`` for the
                                                              core half of the snapshot handshake
Clocks that must run  ``clk``                                 ``ring_clk``, and ``clk`` for the
                                                              snapshot handshake
Outputs in reset      ``atom_ready`` and ``pair_valid`` low   ``ring_out`` 0 from the third
                      from right after the second ``clk``     ``ring_clk`` edge after ``ring_rst_n``
                      edge after ``rst_n`` falls              falls
====================  ======================================  ======================================

A pulse of any length gives a full reset, even a glitch, so the chip must
drive both resets glitch-free from a flop. The constraints bound the wire from
each reset pin to its first synchronizer flop to one core period (1.0 ns) and
leave removal untimed, because a late release costs one cycle. The models
therefore hold a setup arc for each reset and no hold arc.

A core reset abandons the frames in flight, so the pair receiver must treat a
frame it was receiving as ended, and software writes APPLY once over the ring
before the next frame. The interface specification gives the details in
sections Resets and First access after a core reset.

Register ring
=============

Nodes are daisy-chained, ``ring_out`` of one node to ``ring_in`` of the next,
and the last node's ``ring_out`` returns to the ring controller. Each node
adds one ``ring_clk`` register stage. A request is executed by the node whose
position in the chain equals its hop count, counting the first node as 0, so
the chip's ring order fixes each binner's hop. All four binners read the same
ID (0xC1B0020C at 12 match units in release 1.2 and in the grade), and
software tells them apart by hop.

Scan
====

The block has 30 chains, with ``scan_in[29:0]`` on the north edge and
``scan_out[29:0]`` on the south. Every flop is a scan flop except the nine
flops of the three reset synchronizers and the 56 spare flops, which gives
17,354 scan flops in release 1.2. No chain mixes clocks. The ECO put its 140
new flops at the heads of ten chains.

============  =====  ===============  ==================================================
Clock         Flops  At ``scan_out``  Chains
============  =====  ===============  ==================================================
``ring_clk``  290    true             0
``clk``       583    inverted         3, 16, 19, 22, 24, 27, 29
``clk``       584    true             1, 2, 4, 5, 15, 17, 18, 20, 21, 23, 25, 26, 28
``clk``       596    true             6
``clk``       597    inverted         14
``clk``       599    inverted         8, 11
``clk``       600    true             7, 9, 10, 12, 13
============  =====  ===============  ==================================================

The ASAP7 scan flop has only a QN output, so every flop inverts the data
shifted through it. Pattern generation must take the inversion from the
netlist and the chain order from ``scan_chains.txt``.

Shift runs both clocks at 10 ns with ``scan_en`` high, and the longest chain
loads in 600 cycles (6.00 us). ``scan_en`` drives the scan enable of every
flop and the test enable of all 371 clock gates through a buffer tree inside
the block, and it must be held low in functional mode. The constraints fix it
by case analysis in both modes, so no path from it is timed and the models
hold no arc for it. Driven by a BUFx4, it reached the last of its 17,585 pins
1,964.3 ps after the block's pin at SS, without derate, in release 1.1 (run
18). The ECO hangs the scan enables of its 140 new flops on the nearest
branch of that tree. ``scripts/scan_en_delay.tcl``
(``make eco-scan-en-delay``) measures the tree on release 1.2's final layout
and its flow extraction, with the case analysis taken off and no derate. The
last of its 17,725 pins is reached 1,966.7 ps after the block's pin, and with
the worst SE setup of 72.3 ps that makes 2,039.0 ps (run 25). The script
fails above half the 10 ns shift period. The tester must change ``scan_en``
at least that long before the next edge of either clock. No capture at
1.0 GHz right after ``scan_en`` falls is constrained.

Power and static drop
=====================

Power on the workload run is 78.2 mW at TT (run 22): 56.3 mW in the memories
(their Liberty figures with 3 mW a bank and 4 mW for the count memory added)
and 21.9 mW of logic, of which the clock network takes 5.2 mW, the flops
10.4 mW and the other cells 6.3 mW. Release 1.1 drew 77.6 mW with 21.3 mW of
logic, and release 1.0 81.3 mW with 25.0 mW.

The static drop limit is 3% of the supply on each rail (21 mV at 0.7 V),
counted from the bumps to the cells. The drops of the chip's grid and of the
block add. The plan gives the block 1% of each rail from its own M9 pins and
the chip 2% from the bumps to those pins, the drop along the M9 straps
included.

=======  ================================  ===============  =======================================
Rail     Block, from its M9 pins (run 22)  Block's share    Left for the chip, bumps to the M9 pins
=======  ================================  ===============  =======================================
``VDD``  0.56% (3.9 mV)                    1% (7 mV)        2.44%
``VSS``  0.45% (3.1 mV)                    1% (7 mV)        2.55%
=======  ================================  ===============  =======================================

The worst VDD drop is at the count memory and the worst VSS drop at the
``fr_out`` port buffers at the east edge. The chip should still plan for its
2%, since the memory powers are assumed.

Estimates and unchecked items
=============================

These figures are estimates:

* slack on paths through a memory, because the kit's memory views are typical
  only (0.7 V, 25 C) and we derate them by 10%,
* the power on the workload, and with it the static drop and the chip's share,
  because each bank is taken at an assumed 3 mW and the count memory at 4 mW,
* the FF timing of the wires, because the kit's single set of RC rules gives
  FF the same parasitics as SS,
* the registers' mean and the bus figures counted from it, because the mean
  comes from the layout without derate and not from the models.

Sign-off draws 72 of the die's 360 windows for its DRC deck on each run, and
its own draw in run 22 found no marker beyond the stock classes. Twelve
further draws (run 23) covered, with it, 258 windows, which hold 98.2% of the
logic cells and every cell that the ECO added, all clean. The other 102
windows were never checked, and 60 of them hold no logic cell. DRC and LVS take the
memories as their LEF pins, which the chip's own checks must cover with the
memories' layout.
