# Posadas-CLB

Posadas-CLB is one of the four cell-list binners of a molecular-dynamics node
chip. It takes each frame of atoms twice on a 64-bit valid/ready stream, bins
the atoms by cell into eight cell-memory banks, and streams the half shell of
every home cell past twelve match units. Pairs whose rounded squared distance
is within the programmed cutoff leave on a two-lane pair link. A 256-bit
force-return bus crosses the block through two register stages, and a register
ring on its own clock carries configuration and status. The block is a flat
hard macro in ASAP7 with nine SRAM macros, and it comes in two parts: release
1.2 at 1.0 GHz, and the 1.2 GHz grade (release 1.3), which is the same block
laid out again with `clk` at 833 ps on the same outline and pins.

![Layout of the routed block](runs/layout.png)

The picture is release 1.2's layout, and the grade's is `runs/layout_1200.png`.

**Release 1.2** adds the pass signature: each pass sums the CRC-32 of the records it keeps, a frame whose two passes differ in signature is flagged bad, STATUS[4] gives that cause, and ID reads revision 0x02. It went onto release 1.1's routed layout as a functional ECO (`make functional-eco`, run 21): the start is release 1.1's final layout rebuilt from the frozen sources and held to its released DEF, the new and changed registers' cones are copied in with every start cell locked, and 504 spare cells are placed for later metal-only changes. The whole sign-off of the ECO layout (run 22) gave 29 passing checks with no margin given away; the release sign-off, `make signoff SIGNOFF_FLAGS="--release -j 6"` on a clean checkout of commit c042100 with an empty build folder (run 24), rebuilt both layouts and the views, gave SIGNOFF PASS with 31 checks under the release bars and the same figures, and passed the project's own checks. [signoff/pending](signoff/pending) is empty. Release 1.0 stays reproducible from commit ef0c43b and release 1.1 from commit 3a42327.

**Release 1.3** adds the 1.2 GHz grade, a new layout from release 1.2's sources (`make FROM=grade`) with its own constraints, layout settings (`flow/grade_1200.tcl`) and sign-off configuration (`signoff/posadas_clb_1200.toml`), and with release 1.2's function, ID, pins and LEF. Every group met 833 ps without an RTL change, useful skew or timing exception (runs 25 and 26). The whole sign-off of its final layout gave SIGNOFF PASS with 30 checks and recorded its figures (run 29, commit 423d970), and the release sign-off, `make signoff SIGNOFF_FLAGS="--release -j 6"` on a clean checkout of commit 423d970 with an empty build folder (run 31), rebuilt release 1.1's layout, release 1.2's ECO and the grade byte for byte, gave SIGNOFF PASS with 31 checks under the release bars for each part, and passed every project check of both. The release note is [doc/release.rst](doc/release.rst), and chip integration, the grade's differences included, is described in [doc/integration.rst](doc/integration.rst).

## Targets and measured results

Every figure names its run. Release 1.2's come from run 22 at commit
329a3e6, the whole sign-off of the ECO layout that recorded the figures,
unless another run is named, and release 1.1's figure stands beside each that
the ECO could move. The grade's come from run 29 at commit 423d970, the
recorded whole sign-off of the layout that run 26 built with the settings of
commit 6ddd8b0, and its project checks (check-targets, scan-shift,
check-model) from run 26 on the same layout.

| target | specification | 1.0 GHz, release 1.2 | 1.2 GHz grade, release 1.3 |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty; the grade at 1.2 GHz (833 ps) | setup slack +106.9 ps (func SS; 1.1: +106.9); the ECO's own bar +85 ps (run 22, sign-off slack and goals) | setup slack +55.2 ps (func SS, `u_match[11].u_unit.round_2[11]` to `square_3[35]`) (run 29, sign-off slack) |
| hold | met at FF, 10 ps uncertainty | +9.4 ps (func and shift, FF; 1.1: +9.4); the ECO's own bar +8 ps (run 22, sign-off slack and goals) | +9.0 ps (func and shift, FF, a scan link) (run 29, sign-off slack) |
| ring clock | 100 MHz, asynchronous, 300 ps setup uncertainty | met in both modes; crossings bounded by one core period (run 22, sign-off slack and crossings) | met in both modes; crossings bounded by one core period, 833 ps (run 29, sign-off slack and crossings) |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF (run 22, sign-off slack) | both timed at SS, TT and FF (run 29, sign-off slack) |
| scan and clock gating | full scan, gating throughout | 17,354 scan flops in 30 chains (longest 600); 371 clock gates; shift simulation through every chain passes (run 22, check-targets and scan-shift) | 17,410 scan flops in 30 chains (longest 591), the 56 spare flops among them; shift simulation through every chain passes (run 26, check-targets and scan-shift) |
| port budgets | atom 450 ps, pair 500 ps, bus 400 ps in and out, ring 4.0 ns | held by the SDC; through the SS and FF timing models every port group has positive setup and hold slack (worst +159.2 ps setup at SS, +14.2 ps hold at FF) (run 21's views, check-model) | held by the grade's SDC; through its models at 833 ps every port group has positive setup and hold slack (worst +56.9 ps setup at SS, +15.3 ps hold at FF) (run 26's views, check-model) |
| outline and pins | rectangle 1.6:1 at 46% starting utilization, fixed at RTL freeze; pins fixed at release | die 230.904 x 144.180 um (1.601:1), frozen at 46.05%; pins, pin order and outline those of release 1.1 (frozen check), LEF byte for byte release 1.1's (run 22, frozen, goals and check-targets) | die, outline, pins and pin order those of release 1.2 (frozen check against its final layout), LEF byte for byte release 1.2's (run 29, frozen and rebuilt) |
| edges | bus west and east, atom and ring north, pairs south | as specified; `fr_in[k]` and `fr_out[k]` on the same M6 track; every pin at its place in `flow/pins.txt` (run 22, check-layout) | release 1.2's pins, so as specified (run 29, frozen) |
| layers | signals M1 to M7, power on M8 and M9 | signal wires on M2 to M7 (M1 only inside the pins' vias), no net above M7; supply pins on M9 (run 22, sign-off routing and check-targets) | signal wires on M2 to M7 only, no net above M7; supply pins on M9 (run 29, sign-off routing) |
| Vt mix | SLVT at most 35% of cells | 3.6% SLVT (2,619 of 72,894 cells), the rest LVT (run 22's layout, counted from its final DEF as check-targets counts) | 2.9% SLVT of 73,039 cells, the rest LVT (run 26, check-targets) |
| static IR drop | at most 3% per rail (3 mW a bank, 4 mW the count memory; 3.6 and 4.8 mW for the grade); the block's own goal 1% | 0.56% on VDD (3.94 mV) and 0.45% on VSS (3.14 mV), estimate (run 22, sign-off ir and goals) | 0.68% on VDD (4.73 mV) and 0.62% on VSS (4.34 mV), estimate (run 29, sign-off ir and goals) |
| size | about 50,000 cells, nine SRAM macros | 48,872 logic cells (1.1: 48,061) (run 22, sign-off size) | 50,204 logic cells, 50,299 cells synthesized (run 29, sign-off size) |
| input throughput | one record a cycle, less bank stalls (at least 999 per kcycle) | 1,000 (run 22, bench workload) | 1,000 (run 29, bench workload) |
| pair throughput | 95% of twelve tests a cycle at 12 units (11,400 per kcycle) | 11,749 (run 22, bench workload and goals) | 11,749 (run 29, bench workload and goals) |
| function | bit-exact against the reference model | 12 bench runs pass on RTL, synthesized and routed netlists (run 22, bench and gatesim) | 12 bench runs pass on RTL, synthesized and routed netlists (run 29, bench and gatesim) |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% of lines and branches; 27 of 30 and 20 of 20; 18 of 18 of the project's mutants of the new logic (run 22, coverage and mutants; `make eco-mutants` at commit 6b156a5) | 100% of lines and branches; 27 of 30 and 20 of 20 (run 29, coverage and mutants) |
| DRC and LVS | no error beyond a stock block's | DRC 0 markers beyond the stock classes on its own draw of 72 windows, and on 258 of 360 windows (98.2% of the logic cells, every cell the ECO added) over twelve more seeds; LVS clean (run 22, drc and lvs; run 23) | DRC 0 markers beyond the stock classes on its own draw of 72 windows and on 254 of 360 windows (97.4% of the logic cells) over twelve more seeds; LVS clean (run 29, drc and lvs; run 30) |
| equivalence | routed netlist equal to the RTL | equiv proved against the new synthesized netlist; rtl proved all points of the new RTL but 176 of 53,188 (the count memory's write data), which rest on sign-off's 64 random runs of 20,000 cycles (79 points of `u_count.crc_value` in run 24) (run 22, sign-off equiv and rtl) | equiv proved; rtl proved all points but 80 of 53,243 (`u_count.crc_value`), which rest on sign-off's 64 random runs of 20,000 cycles (run 29, sign-off equiv and rtl) |
| ECO | layout kept, only the change patched | 1,687 cells added (1,000 copied, 140 flops, 20 clock leaves, 23 repair buffers, 504 spares), 130 removed, 0 resized, 0 moved, 2,073 nets routed again (run 22, frozen) | not an ECO: a new layout from the same sources |
| logic power | release 1.2: within 0.5 mW of release 1.1's 21.3 mW, or the reason; the grade: at most 28.9 mW | 21.90 mW, 0.60 mW above; not met by 0.10 mW, with the reason in run 22's record (run 22, power) | 27.16 mW (run 29, power and goals) |
| register clock skew | at SS, at most 60 ps at 1.0 GHz and 50 ps for the grade | 55.5 ps (run 21) | 30.2 ps over 17,126 registers, 19.5 ps at FF (run 26, check-targets) |
| hand-off views | GDS, LEF, SS and FF timing models, netlist, SPEF, SDC | built by `make eco-views`; LEF and both models committed in `views/` and equal to the rebuilt ones (run 22, sign-off rebuilt) | built by `make grade-views`; both models committed in `views/1200/` and the LEF equal to `views/posadas_clb.lef`, all equal to the rebuilt ones (run 29, sign-off rebuilt) |

Power on the workload is 78.2 mW at TT (run 22), of which 56.3 mW is the
memories' share as sign-off computes it from their Liberty views and the
assumed macro powers, so power and drop are estimates. Logic power is
21.90 mW, against 21.30 mW in release 1.1: 5.18 mW in the clock network,
10.45 mW in the flops and 6.28 mW in the other cells. The SRAM views are
typical only and derated by 10%, so paths through the memories are estimates
too. The grade draws 94.38 mW at TT at 833 ps (run 29), with 67.22 mW in the
memories at 3.6 mW a bank and 4.8 mW for the count memory, and 27.16 mW of
logic: 7.21 mW in the clock network, 12.38 mW in the flops and 7.57 mW in the
other cells. Its leakage at TT is 0.088 mW in LVT cells, 0.032 mW in SLVT
cells and 1.16 mW in the memories, against 0.086, 0.030 and 1.16 mW in
release 1.2.

## Hand-off views

`make views` writes every view into `build/posadas_clb/views/` from the final
layout, and `make release-views` copies the three committed ones into
`views/`. `make grade-views` writes the grade's views into
`build/posadas_clb_1200/views/`, and `views/1200/` holds its two timing
models. The integration notes describe each view and how to use it.

| view | file | committed |
|---|---|---|
| GDS, memories as LEF views | `posadas_clb.gds` | no |
| LEF abstract | `posadas_clb.lef` | `views/posadas_clb.lef` |
| timing model, SS and FF | `posadas_clb_SS.lib`, `posadas_clb_FF.lib` | `views/` |
| netlist, scan stitched, no fill | `posadas_clb.v` | no |
| parasitics | `posadas_clb_SS.spef`, `posadas_clb_FF.spef` (one extraction) | no |
| constraints, func and shift | `posadas_clb_func.sdc`, `posadas_clb_shift.sdc` | no |

## Closed and open

Closed in release 1.3:

- the 1.2 GHz grade as a layout of its own from release 1.2's sources, with
  its own constraints, layout settings and sign-off configuration, held to
  release 1.2's outline and pins, while release 1.2's ECO layout still
  rebuilds byte for byte;
- every group that the specification lists for the grade met at 833 ps with
  no RTL change, useful skew or timing exception (runs 25 and 26);
- the repair margin derived from the flow's measured correlation with
  sign-off, 21 ps (run 25);
- `atom_ready` and `pair_valid` on their own branch of the synchronized core
  reset, as a scripted step (run 26);
- the grade's spare flops as scan flops in the chains (run 26).

Closed in release 1.2:

- the pass signature, STATUS[4] and ID revision 0x02, specified in the
  interface specification (section Pass signature) and reviewed with the ECO
  plan before the RTL (findings S1 to S13 in doc/design_review.rst);
- the change as a functional ECO on release 1.1's layout, with the sources'
  change as a patch in `eco/`, its own sign-off configuration
  (`signoff/posadas_clb_eco.toml`) with a `[frozen]` table, and no start cell
  moved or resized (runs 21 and 22);
- 504 spare cells in 56 clusters, named in the integration notes;
- the pins fixed at release 1.1's places: the from-RTL flow places every pin
  from `flow/pins.txt`, and check-layout fails on any pin that leaves it;
- the CRC's distance at 64 data bits shown by `make crc-distance`, which also
  fails on a wrong polynomial.

Closed in release 1.1: a power grid designed from a drop budget (0.56% and
0.45% of the rails), logic power 15% below release 1.0 from datapath clock
gates and smaller clock leaves, and DRC over twelve seeds of its layout.
Closed in release 1.0: the revised limits, the V0.M1.AUX.3 markers, the worst
paths on record, reset timing at the handshake outputs, the bus pins aligned
bit for bit, and the hand-off views built by make and compared by sign-off.

Open or unchecked, with the reason:

- Sign-off's rtl check rests 80 of the grade's 53,243 points
  (`u_count.crc_value`) on its 64 random runs of 20,000 cycles, which found
  no difference. A synthesis that the proof follows more easily left 68
  points and cost 23.5 ps of setup in the flow, so it was not taken (run 27).
- 106 of the die's 360 DRC windows were never drawn on the grade's layout by
  run 29's draw or the twelve seeds of run 30. 62 of them hold no logic
  cell, and the other 44 hold 2.6% of the logic cells and 69 of the 504
  spare cells.
- Logic power is 21.90 mW, 0.60 mW above release 1.1, against the 0.5 mW that
  the ECO was to keep to. By the power report, the new CRC and adder cells
  draw 0.24 mW, the 140 new flops 0.21 mW (101 of them are clocked every
  cycle: the signatures load under an enable, and the add's segment
  registers have none), the 20 new clock leaves 0.09 mW, and the start cells
  0.06 mW more from the new loads on the record nets (run 22). A clock gate on
  the signatures would save about a tenth of that, and was not tried in the
  frozen tree.
- 102 of the die's 360 DRC windows were never drawn by run 22's draw or the
  twelve seeds of run 23. 60 of them hold no logic cell, and the other 42
  hold 1.8% of the logic cells, none that the ECO added.
- Three mutants survive (27 of 30 caught, 20 of 20 in control logic, run
  22), the same three as in release 1.1, and none in the new logic. One drops
  the reset term in the clock gate of register-file entry 10, whose flops
  have no reset and are always written before they are read. One leaves the
  first flop of the ring-reset synchronizer on `clk` never reset: the core's
  acknowledge follows the synchronized request within a cycle and every new
  request reloads the snapshot before the ring copies it. The third holds
  `next_single[1]` of the stream engine's next-cell descriptor at 0 in the
  step that first writes it, and step 4 always writes it again before use.
  No port shows any of them, so no test can catch them.
- The register clock skew at SS rose from 34.5 to 55.5 ps (limit 60 ps),
  because the new flops under the count unit's update gate hang on new leaves
  after the latest start sinks. The models' latest `clk` insertion moved with
  it (+19.8 ps at SS), which the integration notes give.
- The starting utilization is 45.5% on the outline frozen at 46.05%, and the
  block has 48,872 logic cells against about 50,000. `MATCH_UNITS` is at its
  top of 12, and no logic is added to reach a size.
- The block's drop is measured with every M9 strap as an ideal source. The
  chip must feed each strap along its length (the integration notes give the
  feed), and the drop along M9 inside the outline is the chip's.
- Timing, power and drop through the memories rest on typical-only views,
  derated by 10%, and on assumed macro powers (3.6 and 4.8 mW in the grade),
  so they are estimates in both parts.
- `scan_en` is held constant in both modes, so sign-off checks its tree for
  slew but never times its delay. `scripts/scan_en_delay.tcl`
  (`make eco-scan-en-delay`) measures it on release 1.2's final layout at
  SS, without derate: 1.97 ns to the last of its 17,725 pins, and 2.04 ns
  with the worst SE setup, against half the 10 ns shift period (run 25).
  Release 1.1 gave 1.96 ns to 17,585 pins (run 18). On the grade's final
  layout it gives 2.20 ns to the last of 17,781 pins, and 2.27 ns with the
  worst SE setup (run 26).
- Release 1.2's spare flops are not scan flops, so a change that uses one
  must add it to a chain. The grade's spare flops are scan flops (`SDFHx1`,
  one sized up to `SDFHx2`), already in the `clk` chains.

## Known weaknesses

- The model check places the block's clock pin one insertion delay early,
  taken as the midpoint of the model's clock-tree delays (up to 5.2 ps from
  the registers' mean in release 1.1, and about 11 ps at SS since the ECO's
  latest sinks), and applies the 5% OCV to that delay only. It checks no
  path from `rst_n` or `ring_rst_n`.
- The bench checks `atom_ready` at edges 1 and 2 of a core reset only where
  no stall is allowed, and the hold of a waiting pair beat through edge 2 in
  one reset of each `core_reset` run.
- `scan_out` is tied low in the RTL, so the edge monitor sees it change only
  in the netlist runs of gatesim.
- The whole flow's time depends on the routing: on an outline 0.6 um larger
  (run 07) it took 71 minutes instead of about eight.
- The worst setup paths are the match units' M1 subtract and compare from
  the M0 registers to `distance_1`, which leave +107 to +130 ps at SS (runs 18
  and 22); a faster subtractor would be the first change if the clock had to
  rise. The signature's S1 CRC path is next, at about +93 ps in the flow's
  own extraction. The grade met 833 ps without that change (run 26).
- The ECO finds changed registers with the equivalence checker on the two
  synthesized netlists and copies whole cones, so logic that an unchanged
  register shares with a changed one is duplicated (the ID and STATUS read
  mux, for one).
- `scripts/ir_budget.py` splits the drop along the path from sign-off's
  tables. Its sums agree with the voltage table within 10% at the worst
  standard cells (8% high at run 16's worst VDD pin); the table gives one
  figure for each memory, which is not its worst node's, so the memory
  columns are not compared.
- How often a stationary load loses its bank to the stream read in the bench
  runs was not counted, so the test of the load walker's gated enable rests
  on the bench passing against the reference model.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make test

It runs eight steps. On a clean clone of commit 136f874 with an empty HOME
and nothing else running it took 15 minutes 25 seconds (8 passed, 0
failed). On a clone of commit 94740d4, beside a whole sign-off and four DRC
draws that kept the machine's 15 cores over-subscribed, it took 24 minutes
56 seconds, of which the grade's early sign-off took about six. Nothing was
moved out of CI to make room for the grade's two steps.

It runs, on the release 1.2 sources (`FROM=eco`, the frozen sources with the
patches in `eco/` applied to a copy under `build/eco/src`): the bench,
coverage and mutant checks of the sign-off command, the CRC distance test,
the flow through global placement with every pin from `flow/pins.txt` and
its constraint, macro and supply checks, the early sign-off on the placed
design, the equivalence proof of the placed netlist against the RTL, and the
floorplan, pin and scan check. It then runs the grade's flow (`FROM=grade`)
through global placement with its placed checks in both modes, and the early
sign-off of `signoff/posadas_clb_1200.toml` on that placed design.

`make signoff` signs off both parts in turn and prints the time of each.
`make signoff-eco` rebuilds release 1.1's layout from the frozen sources,
holds it to the released final DEF, runs the functional ECO to GDS
(`make functional-eco`) and the hand-off views (`make eco-views`), runs the
whole sign-off of `signoff/posadas_clb_eco.toml`, and then the project's own
checks (`check-layout`, `eco-check-targets`, `eco-scan-shift`,
`eco-scan-en-delay`, `reset-x`, `eco-check-model` on both timing models,
`check-model-bad`, which must see the model check fail on a model with one
slowed arc, and `crc-distance`). `make signoff-grade` then builds the grade
to GDS and its views (`make grade-views`), runs the whole sign-off of
`signoff/posadas_clb_1200.toml`, and the same checks on the grade
(`check-layout`, `check-targets`, `scan-shift`, `scan-en-delay`, `reset-x`,
`check-model`). The ECO comes first, because the grade's frozen check reads
its final layout. `SIGNOFF_FLAGS=--release` applies the release bars. On a
clean checkout of commit 423d970 `signoff-eco` took 77 minutes 12 seconds
and `signoff-grade` 70 minutes 33 seconds, 147 minutes 46 seconds in all,
with six cores for sign-off beside five DRC draws (run 31). Release 1.2's release sign-off alone took 71 minutes 33 seconds,
with six cores for sign-off on a machine loaded by four DRC draws (run 24).
Each stage keeps its database under `build/` and is redone only when the
content of its inputs changes. The thread count is part of each stage's
stamp, so a different `THREADS` redoes every stage. `make eco-mutants` runs the
project's mutants of the new logic against the bench, outside CI.

Releases 1.0 and 1.1 rebuild from their own commits (ef0c43b and 3a42327)
with `make signoff`. Release 1.1's layout also rebuilds at this commit with
`make FROM=base final`, byte for byte, which every ECO run checks; release
1.0's rebuild was last run in an earlier release and not again for 1.2.

Tools needed:

- the `signoff` command, which is the project's sign-off,
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also gives their versions and the
  step each one runs,
- OpenROAD, OpenSTA, KLayout, Yosys and Verilator, and the ASAP7 platform of the
  OpenROAD flow scripts under `$FLOW_HOME`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | reference model and self-checking testbench |
| `eco/` | the patch of release 1.2 to the frozen RTL, testbench and reference model |
| `tests/` | four-state reset run, scan shift simulation, bad inputs of the layout and model checks, the CRC distance test and the mutants of the new logic |
| `constraints/` | SDC for the functional and scan shift modes, with the grade's own pair |
| `flow/` | floorplan, power grid, placement and scan, clock tree, routing, ECO, fix, final and view scripts, the functional ECO's patch stage, the spare cells, and the pin list |
| `scripts/` | the project's own layout, target and timing model checks, the DRC window report, the drop budget, track share and drop map of the power grid, the ECO's cone writer and map, and the pin list writer |
| `tools/` | the tool-specific make include and scripts |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes and release note |
| `views/` | release 1.2's LEF and SS and FF timing models, generated by `make release-views`, and the grade's two models in `views/1200/` (`make grade-release-views`) |
| `runs/` | run table, run records and sign-off excerpts |
