=========================
Posadas-CLB release note
=========================

Posadas-CLB is the cell-list binner of the molecular-dynamics node chip,
one of four identical copies, as a flat hard macro in ASAP7 at 1.0 GHz and,
from release 1.3, at 1.2 GHz. It bins each frame of atoms into eight
cell-memory banks, streams the half shell of every home cell past twelve
match units and sends the passing pairs on a two-lane pair link. A 256-bit
force-return bus crosses it through two register stages, and a register ring
on its own clock carries configuration and status.

Release 1.5
===========

Release 1.5 mends two function faults of release 1.4 on both parts and adds
nothing else. ID still reads 0xC1B0030C.

* A set that reaches the core now closes the input at once. Release 1.4 held
  an open count pass only from the edge at which the set reached the core,
  and ``atom_ready`` is a flop behind that hold, so a record offered one or
  two edges later was taken and its frame ran on the old set. The hold now
  starts a cycle earlier, when the core takes the set, and ``atom_ready``
  stays low for a pass that opens while it is up.
* A frame whose last cell (n_x · n_y · n_z − 1) ends at an offset other than
  the record count is flagged bad on every grid. Release 1.4 compared cell
  255, which on a smaller grid always matches.
* The RTL change is ``eco/bugfix/rtl.patch`` and the testbench's
  ``eco/bugfix/testbench.patch``, on a copy of release 1.4's sources
  (``FROM=bugfix``). The bench tests ``apply_open``, ``apply_stream`` and
  ``last_offset`` fail on release 1.4's RTL and pass on release 1.5's.
* The last-cell compare is too large for the spare cells of a metal-only
  change, so both parts are new layouts of the mended sources by the full
  flow, on release 1.2's outline, pins and grid. The LEF of both parts is
  byte for byte ``views/posadas_clb.lef``, and the timing models are new, in
  ``views/bugfix`` and ``views/bugfix/1200``. Each part holds 56 fresh spare
  clusters with scan flops.
* Sign-off figures (runs 38 and 39): setup at SS +115.3 ps at 1.0 GHz and
  +42.6 ps on the grade, whose worst path now runs from ``pair_ready`` to the
  pair output register, against +106.9 and +55.2 ps in release 1.4. Hold at
  FF +8.8 and +8.7 ps. Logic power 21.95 and 27.21 mW, register skew 36.9
  and 25.3 ps, static drop 0.79% and 0.67% of VDD.
* All 12 bench runs pass on the RTL and on the synthesized and final netlists
  of both parts, with 100% of lines and branches covered, 27 of 30 and 20 of
  20 of sign-off's mutants caught, and 7 of 7 of the project's mutants of the
  mended lines (run 40). Throughput is unchanged at 1,000 records and 11,749
  pair tests per kcycle.
* The release sign-off, ``make signoff SIGNOFF_FLAGS="--release -j 6"`` on a
  clean checkout of commit d11e4ee with an empty build folder (run 42),
  rebuilt both layouts byte for byte (final DEFs 90d37e8a... and
  e818a2c3...), and each part gave SIGNOFF PASS with 30 checks under the
  release bars, lock not applicable there, and passed every project check.
  It took 80 min 26 s for the 1.0 GHz part and 71 min 44 s for the grade.

These stay open at release 1.5:

* Sign-off's DRC draws cover part of each new layout (run 41), and a
  full-die run of the deck was not made.
* ID does not tell release 1.5 from release 1.4.
* The bench checks ``atom_ready`` at edge c+1 in the open-pass case and
  places edge c from the ports to within one ``ring_clk`` period, and the
  8-cycle reopening after a set reaches a drained block is stated but not
  measured by a bench test.
* Sign-off's rtl check rests 82 and 83 points of ``u_count.crc_value`` on
  its random runs, as in earlier releases.
* The memory figures, power and drop included, are estimates.

Release 1.4
===========

Release 1.4 adds STATUS[5], idle, and raises the ID revision to 0x03 on both
parts, so ID reads 0xC1B0030C. The node's power controller reads STATUS[5]
to stop ``clk`` of a binner that has no work in flight. Both parts keep their
taped-out base layers: the change is a metal-only ECO on release 1.2's layout
at 1.0 GHz and on release 1.3's 1.2 GHz grade, wired from spare cells that
those layouts already hold.

* The interface specification defines idle by the work that a clock stop at
  the snapshot's edge would lose, gives the status copy's worst age (9
  ``ring_clk`` plus 6 ``clk`` cycles) and a table of cases, and tells the
  controller to hold ``atom_valid`` low from before the snapshot it reads
  until ``clk`` is stopped. The testbench reads STATUS[5] in every case of
  the table, stops ``clk`` for 100 cycles on an idle block and checks the
  frame that follows, and the model predicts the bit.
* The RTL, testbench and model change is ``eco/metal/status_idle.patch``,
  applied to a copy of release 1.2's sources of its own (``FROM=metal``).
  Release 1.2's patch is unchanged, and both starts rebuild byte for byte.
* Each start is rebuilt and held to its released final DEF by sha256
  (9a40dbc0... and a76af886...) before anything is wired. The map in
  ``eco/metal`` names the spare cells and the start pins they connect. The
  ECO ripped up and routed 48 nets on the 1.0 GHz part (21 spares in six
  clusters) and 44 on the grade (18 spares in five clusters), with no cell
  added, removed, moved or resized and the fill kept (runs 33 and 34).
* Every new flop is a scan flop in a chain of its own clock. On the 1.0 GHz
  part the plain spare flops take their scan input through their cluster's
  AO22 and INV, and on the grade the status-copy spare moved from chain 11
  to the ``ring_clk`` chain 0.
* Setup at SS and hold at FF are unchanged at sign-off on both parts: +106.9
  ps and +9.4 ps at 1.0 GHz, +55.2 ps and +9.0 ps on the grade. The new
  paths have at least +436 ps of setup and +13.1 ps of hold in the flow.
  Register skew stays at 55.5 ps (limit 60) and 30.2 ps (limit 50).
* Logic power on the workload is 21.90 mW at 1.0 GHz, 0.001 mW above
  release 1.2, and 27.16 mW on the grade, 0.005 mW below release 1.3
  (runs 33 and 34).
* The LEF of both parts is byte for byte ``views/posadas_clb.lef``. The
  timing models in ``views/metal`` and ``views/metal/1200`` differ from the
  starts' only in the ring input group, whose worst setup arc is 57.1 ps
  and 87.4 ps slower against about 4.9 ns of margin.
* Every DRC window that holds a rerouted wire was drawn on the 1.0 GHz part
  (22 windows, by sign-off's own draw and seeds 6, 7, 9 and 11, run 35), with
  no marker beyond the stock classes, and on the grade (24 windows, by
  sign-off's own draw and 16 seeds), likewise.
* The release sign-off, ``make signoff SIGNOFF_FLAGS="--release -j 6"`` on a
  clean checkout of commit a77dcbf with an empty build folder (run 37),
  rebuilt both starts and both ECOs byte for byte (final DEFs d6529d1a... and
  32ea0946...), and each part gave SIGNOFF PASS with 31 checks under the
  release bars and passed every project check. It took 82 min 49 s for the
  1.0 GHz part and 67 min 29 s for the grade.

These stay open at release 1.4:

* Sign-off's rtl check rests 80 points of ``u_count.crc_value`` on its
  random runs on both parts, as in releases 1.2 and 1.3.
* The exact ``clk`` edges of two rows of the idle case table (the one-record
  count pass and the dropped pass) come from a simulation of the RTL, not
  from a bench check, and two bench cases rely on the snapshot recurring
  every six ``clk`` edges at the bench's clock ratio.
* The memory figures, power and drop included, are estimates, because the
  memories' views are typical only and their powers are assumed.
* The hold buffers that run 32 counted stay as they are, since a metal-only
  change can't remove them.
* The DRC draws of release 1.4 cover every window that holds a changed wire,
  not the whole die: 84 windows with logic cells on the 1.0 GHz part and 30
  on the grade were not drawn (run 35).

Release 1.3
===========

Release 1.3 adds a 1.2 GHz grade of the block for the same place on the
die. It is a new layout from release 1.2's sources (the frozen RTL with the
patches in ``eco/``), signed off with ``clk`` at 833 ps, and it has release
1.2's function, outline, pins, LEF and ID (0xC1B0020C). Release 1.2 stays
the 1.0 GHz part, and its ECO layout still rebuilds byte for byte.

* ``make FROM=grade`` builds the grade into ``build/posadas_clb_1200`` with
  its own constraints (``core_period`` 833) and its own layout settings
  (``flow/grade_1200.tcl``) over the common scripts, whose defaults leave
  release 1.2's build as it was. Its sign-off configuration,
  ``signoff/posadas_clb_1200.toml``, has the specification's limits with
  the core period at 833 ps and the memories at 3.6 mW a bank and 4.8 mW
  for the count memory, and holds outline, pins and pin order to release
  1.2's final layout.
* The baseline, laid out with release 1.2's settings, already met 833 ps
  at every group after the clock tree (run 25). The grade's settings then
  cut the repair margin from 90 to 21 ps, from the flow's measured
  correlation with sign-off, aimed the tree at 25 ps of skew under a
  register skew limit of 50 ps, gave ``atom_ready`` and ``pair_valid``
  their own branch of the synchronized core reset, and limited the last
  hold repair to ends that miss its margin (run 26). No RTL change, useful
  skew or timing exception was needed.
* The 504 spare cells in 56 clusters are placed with the global placement,
  and each cluster's flop is a scan flop on ``clk`` in a chain (``SDFHx1``,
  with one sized up to ``SDFHx2``).
* A synthesis setting that the rtl proof follows more easily left 68
  points to the random runs instead of 80 and cost 23.5 ps of setup in the
  flow, so it was not taken (run 27).
* The release sign-off of both parts from a clean checkout of commit
  423d970 (run 31, ``make signoff SIGNOFF_FLAGS="--release -j 6"``) rebuilt
  release 1.1's layout, release 1.2's ECO and the grade byte for byte and
  gave SIGNOFF PASS with 31 checks under the release bars for each part,
  and every project check of both passed, in 147 minutes 46 seconds.
* Sign-off of the grade's final layout passed 30 checks and recorded its
  figures (run 29), after run 26 had failed only ``record``, because the
  grade had no row yet. Setup is +55.2 ps at SS,
  worst from ``u_match[11].u_unit.round_2[11]`` to ``square_3[35]``, and
  hold +9.0 ps at FF on a scan link. The block has 50,204 logic cells
  (50,299 cells synthesized) and 11,514 um² of cells on the same 33,292 um²
  die, with 508,365 um of wire. Throughput is 1,000 records and 11,749 pair
  tests per kcycle.
* Power on the workload at TT is 94.38 mW, with 27.16 mW of logic against
  the grade's goal of at most 28.9 mW. Leakage at TT is 0.088 mW in LVT
  cells, 0.032 mW in SLVT cells and 1.16 mW in the memories (release 1.2:
  0.086, 0.030 and 1.16 mW). The static drop is 0.68% on ``VDD`` (4.73 mV)
  and 0.62% on ``VSS`` (4.34 mV), within the block's own 1%.
* check-targets gives 2.9% SLVT of 73,039 cells, 17,410 scan flops (the 56
  spare flops among them) and 9 plain flops in the reset synchronizers. The
  ``clk`` registers take the edge at 267.1 to 297.2 ps at SS (mean
  280.4 ps), a skew of 30.2 ps over 17,126 registers against 50 ps, with
  the memories within +31.6 ps of the mean. At FF the mean is 160.7 ps and
  the skew 19.5 ps, and ``ring_clk`` has a mean of 195.7 ps and 1.7 ps of
  skew at SS.
* The scan shift simulation passes through all 30 chains (290 ``ring_clk``
  flops in chain 0, 590 or 591 in the others). The ``scan_en`` tree takes
  2,196.3 ps to the last of its 17,781 pins at SS without derate, and
  2,271.6 ps with the worst SE setup, against 5,000 ps. The four-state
  reset simulation passes.
* equiv is proved, and rtl proves all points of the RTL but 80 of 53,243
  (``u_count.crc_value``), which rest on sign-off's 64 random runs of
  20,000 cycles.
* The timing models pass ``make check-model`` in every port group at 833 ps
  at SS and FF, with the least setup margin +56.9 ps (pair output, SS) and
  the least hold margin +15.3 ps (scan, FF). The LEF is byte for byte
  release 1.2's, and the committed models in ``views/1200/`` equal the
  rebuilt ones.

The chip sees the same pins, LEF and ID, ``clk`` at 833 ps, and new timing
models, clock insertion, scan chains and spare cells, as the integration
notes describe in their section The 1.2 GHz grade.

These stay open at release 1.3:

* Release 1.2's logic power stays listed as it is, 21.90 mW, 0.10 mW over
  the 0.5 mW that its ECO was allowed above release 1.1.
* Sign-off's rtl check rests the grade's 80 points of ``u_count.crc_value``
  on its random runs, which found no difference.
* The memory figures, power and drop included, are estimates, because the
  memories' views are typical only and their powers are assumed.
* 106 of the 360 DRC windows of the grade's layout were never drawn (run
  30). 62 hold no logic cell, and the other 44 hold 2.6% of the logic cells.

Sign-off of release 1.3
-----------------------

===  =====================================================  ==========================================
Run  What                                                   Result
===  =====================================================  ==========================================
25   baseline at 833 ps with release 1.2's settings,        every group met after the tree; repair
     routed, and the flow against sign-off on one layout    margin 15 + 5.3 ps from the correlation,
                                                            rounded up to 21 ps
26   first closure attempt with the grade's settings, to    30 checks pass, ``record`` failed with no
     the final layout, and a whole sign-off                 row; setup +55.2 ps, hold +9.0 ps
27   a synthesis for a complete rtl proof                   68 points still on random runs, 23.5 ps of
                                                            setup lost; not taken
29   whole sign-off of the same layout, figures recorded    SIGNOFF PASS, 30 checks, the same figures
30   DRC draws on the grade's layout                        0 markers beyond the stock classes on 254
                                                            of 360 windows, 97.4% of the logic cells
31   release sign-off of both parts from a clean checkout   SIGNOFF PASS for each part under the
                                                            release bars, project checks pass
===  =====================================================  ==========================================

Release 1.2
===========

Release 1.2 adds the pass signature to release 1.1's routed layout as a
functional ECO. Each pass sums the CRC-32 of the records it keeps, a frame
whose scatter signature differs from its count signature is flagged bad,
STATUS[4] gives that cause, and ID's revision is 0x02. Releases 1.0 and 1.1
stay reproducible from their commits, ef0c43b and 3a42327.

* The frozen RTL, testbench and flow of release 1.1 rebuild its final layout
  byte for byte, and the change is a patch in ``eco/`` that make applies to a
  copy. ``make functional-eco`` holds the start to release 1.1's final DEF,
  finds the 107 registers whose next state changed with the equivalence
  checker, copies their fan-in cones into the layout, sweeps the 130 cells of
  the old cones, places the new cells in free sites with every start cell
  locked, hangs the new flops on new clock leaves and at the heads of the
  scan chains, places 504 spare cells in 56 clusters, routes the changed nets
  and repairs only the new logic.
* No start cell moved or was resized, and pins, pin order, outline and the
  clock tree are release 1.1's except for the listed new sinks and leaves
  (sign-off's frozen check).
* The signature's add is split into three segments a cycle apart, because a
  one-cycle 32-bit add missed the clock once placed. The check reads the
  signatures at the end of the range fill.
* Sign-off of the ECO layout (run 22): setup +106.9 ps at SS and hold
  +9.4 ps at FF, as in release 1.1; static drop 0.56% on ``VDD``; 48,872
  logic cells; LVS clean and no DRC marker beyond the stock classes on
  sign-off's draw; equiv proved against the new netlist, and rtl proved
  all points of the new RTL but 176 of 53,188 (the count memory's write
  data), which rest on sign-off's 64 random runs of 20,000 cycles;
  coverage 100% and mutants 27 of 30 and 20 of 20, with 18 of 18 of the
  project's mutants of the new logic caught (``make eco-mutants``).
* Logic power on the workload is 21.90 mW, 0.60 mW above release 1.1 and
  0.10 mW beyond the 0.5 mW that the ECO was to keep to. The new CRC and
  adder cells take 0.24 mW, the 140 new flops 0.21 mW and the 20 new clock
  leaves 0.09 mW (run 22 gives the reason by part).
* The from-RTL flow that CI runs through placement uses the new RTL and
  places every pin from a committed list at release 1.1's place, and
  check-layout fails on any pin that leaves it.

The chip sees the new ID, STATUS[4] and bad-frame cause, the same pins and
LEF, timing models whose latest ``clk`` insertion is 19.8 ps later at SS, and
longer scan chains, as the integration notes describe.

Sign-off of release 1.2
-----------------------

===  =====================================================  ==========================================
Run  What                                                   Result
===  =====================================================  ==========================================
21   the ECO, with three attempts on the signature's add    setup from -292 ps to +90 ps in the flow;
     and fixes of the ECO's own faults                      no start cell moved or resized
22   whole sign-off of the ECO layout, figures recorded     29 checks pass; logic power 21.90 mW
                                                            against the goal of 21.8 mW, now recorded
                                                            with its reason
23   DRC seeds 1 to 12 on the ECO layout                    clean on 258 of 360 windows, 98.2% of
                                                            the logic cells and all ECO cells
24   ``make signoff SIGNOFF_FLAGS="--release -j 6"`` from   SIGNOFF PASS, 31 checks, and every
     a clean checkout of commit c042100                     project check passes (71 min 33 s)
===  =====================================================  ==========================================

Release 1.1
===========

Release 1.1 keeps the function, outline, pin sides and bus pins of release
1.0 and changes how the block draws its power. Release 1.0 stays reproducible from
its commit, ef0c43b.

* The power grid is designed from a budget of release 1.0's drop, split
  along the supply path. M9 carries 21 supply pins a net at 10.8 um, M8 is at
  5.4 um, M7 stitches are at 10.8 um over the logic, each memory gets M5
  straps and M7 stitches on one pitch over its M4 pins, and the bus columns
  get a second M5 pair. The static drop from the M9 pins is 0.56% on ``VDD``
  and 0.45% on ``VSS``, within the block's own 1% share, against 2.27% and
  2.34% before.
* 28 clock gates on datapath registers that load under an enable, in the
  match units, stream engine, count unit, hasher, input skid and scatter
  unit. They took 3,726 cells out, so the block synthesizes to 48,061 logic
  cells and starts at 45.1% utilization on the frozen outline.
* The clock tree sizes its leaves for 50 ps of slew with every buffer from x3
  to x12.
* Logic power on the workload is 21.3 mW against 25.0 mW (-15.0%), and the
  whole block draws 77.6 mW at TT.
* Repair keeps 90 ps of setup slack in the flow and the ECO 10 ps of hold.
  Setup at SS is +106.9 ps and hold at FF +9.4 ps.

The LEF's supply pins changed, and the pin placer moved the clock, reset,
scan and ring pins along their edges within their spans, so the chip must take
the new abstract and feed every M9 strap along its length, as the
integration notes describe.

Sign-off of release 1.1
-----------------------

===  =====================================================  ==========================================
Run  What                                                   Result
===  =====================================================  ==========================================
15   drop budget of release 1.0, first grid                 0.47% and 0.45%, but global routing
                                                            overflowed beside the register file
16   clock gates on the datapath, final grid, repair        logic 22.08 mW, drop 0.61% and 0.45%
     margins
17   smaller leaf buffers in the clock tree                 logic 21.30 mW, drop 0.56% and 0.45%
18   whole sign-off of the layout, figures recorded         SIGNOFF PASS, 29 checks; check-layout
                                                            failed on the CI placement, then fixed
19   ``make signoff SIGNOFF_FLAGS=--release`` from a clean  SIGNOFF PASS, 30 checks, and every
     checkout of commit 3a42327                             project check passes (46 min 36 s)
20   DRC seeds 1 to 12 on the layout                        clean on 258 of 360 windows, 98.5% of
                                                            the logic cells
===  =====================================================  ==========================================

The run records hold each run's reports and figures. The README holds the
table of targets against measured figures, and the items of release 1.1 that
stay open or unchecked, with their reasons.

Release 1.0
===========

Contents
--------

======================  ==============================  ==============================================
Part                    Where                           Notes
======================  ==============================  ==============================================
RTL                     ``rtl/``                        SystemVerilog, ``MATCH_UNITS`` 12 and
                                                        ``SCAN_CHAINS`` 30, ID register 0xC1B0010C
memory models           ``models/``                     simulation models of the two SRAM macros
testbench               ``tb/``                         reference model and self-checking testbench,
                                                        with the workload run for throughput and power
constraints             ``constraints/``                functional and scan shift modes
flow                    ``Makefile``, ``flow/``,        synthesis to the final stage and the views
                        ``tools/``
sign-off configuration  ``signoff/``                    the specification's limits, with no open item
project checks          ``scripts/``, ``tests/``        layout, target and timing model checks, scan
                                                        shift and four-state reset simulations
hand-off views          ``views/``, and                 LEF and SS and FF Liberty committed, the rest
                        ``build/posadas_clb/views/``    built by ``make views``
documents               ``doc/``, ``runs/``             specification, interface specification,
                                                        design review, integration notes, run records
======================  ==============================  ==============================================

The layout and the views of this release were built in run 12. Against the
layout of run 11, signal routing starts on M2, so the layout has no M1 signal
wire. Bit k of ``fr_in`` and ``fr_out`` sits on the same M6 track on the west
and east edges (141 of the 256 bits did before). The first bus stage is placed
in a column west of bank 0 and the second in a column east of bank 7, as the
specification draws them. The committed views and the timing model check are
new since run 11.

Sign-off
--------

===  =====================================================  ==========================================
Run  What                                                   Result
===  =====================================================  ==========================================
12   layout and views, the timing models checked against    all seven port groups pass at both
     the port budgets at SS and FF, DRC on twelve seeds     corners; DRC clean on 252 of 360 windows
13   main figures recorded (bench, size, placement,         8 checks pass
     routing, power, slack, exceptions, constrained)
14   ``make signoff SIGNOFF_FLAGS=--release`` from a clean  SIGNOFF PASS, 30 checks, and every project check passes
     checkout of commit ef0c43b
===  =====================================================  ==========================================

The functional setup slack at SS is +94.9 ps and the hold slack at FF is
+8.7 ps (run 13). Power on the workload run is 81.3 mW at TT (run 13), and the
static drop is 2.27% on ``VDD`` and 2.34% on ``VSS`` (run 14). The README holds the full table of
targets against measured figures, and the run records hold each run's
reports.

Rebuilding
----------

Everything is built from a checkout and the installed tools.

=========================  ===================================================================
Command                    What it does
=========================  ===================================================================
``make signoff``           rebuilds every stage to GDS and the hand-off views, runs the whole
                           sign-off and then the project's own checks (``check-layout``,
                           ``check-targets``, ``scan-shift``, ``reset-x``, ``check-model``,
                           ``check-model-bad``); ``SIGNOFF_FLAGS=--release`` applies the
                           release bars
``make views``             writes the LEF, both Liberty models, GDS, netlist, both SPEF files
                           and both SDC files into ``build/posadas_clb/views/``
``make release-views``     copies the LEF and both Liberty models into ``views/`` for commit,
                           and every whole sign-off compares them with its own build
=========================  ===================================================================

Known weaknesses
----------------

This list is as of this release.

* Two mutants survive (28 of 30 caught, 20 of 20 in control logic, run 14).
  One drops the reset term in the clock gate of register-file entry 10, whose
  flops have no reset and are always written before they are read. The other
  leaves the first flop of the ring-reset synchronizer on ``clk`` never reset.
  The ``ring_reset`` run now resets the ring with status reads in flight and
  reads from the first edge after release, and the mutant still gives the
  same traces: the core's acknowledge follows the synchronized request within
  a cycle, and every new request reloads the snapshot before the ring copies
  it. No port shows either mutant.
* The DRC deck ran on 253 of the die's 360 windows over twelve seeds and the
  release run's own draw. The 107 windows never drawn hold 1.5% of the logic
  cells, and 65 of them none. The
  router does not see the cells' V0 cuts, and routing signals from M2 keeps
  it from drawing M1 over them.
* The block's static drop exceeds the plan's own share of 1% per rail, so the
  chip is left less than the 2% the plan gives it. The specification's 3% for
  both together is met.
* Timing, power and the static drop through the memories rest on typical-only
  views derated by 10% and on assumed macro powers, so they are estimates.
* The whole flow's time depends on the routing. On an outline 0.6 um larger
  (run 07) it took 71 minutes instead of about eight.

What the chip needs in order to place, connect, time, test and power the
block is in the Posadas-CLB integration notes.
