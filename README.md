# Posadas-CLB

Posadas-CLB is one of the four cell-list binners of a molecular-dynamics node
chip. It takes each frame of atoms twice on a 64-bit valid/ready stream, bins
the atoms by cell into eight cell-memory banks, and streams the half shell of
every home cell past twelve match units. Pairs whose rounded squared distance
is within the programmed cutoff leave on a two-lane pair link. A 256-bit
force-return bus crosses the block through two register stages, and a register
ring on its own clock carries configuration and status. The block is a flat
hard macro in ASAP7 with nine SRAM macros, and it comes in two parts: one at
1.0 GHz and a 1.2 GHz grade, which is the same block laid out again with `clk`
at 833 ps on the same outline and pins. Release 1.4 is current for both parts.

![Layout of the routed block](runs/layout.png)

The picture is the 1.0 GHz part's layout, and the grade's is
`runs/layout_1200.png`. Release 1.4 changed only metal in both, which
`runs/33_eco_map.png` and `runs/34_eco_map.png` mark.

**Release 1.4** adds STATUS[5], idle, for the node's power controller, which may stop `clk` of a binner that has no work in flight, and raises the ID revision to 0x03 (ID reads 0xC1B0030C). The interface specification defines idle by the work that a clock stop would lose and gives a case table, and the testbench reads STATUS[5] in every case (test `idle`). The change went onto both released layouts as a metal-only ECO: release 1.2's at 1.0 GHz (`make metal-eco`, run 33) and release 1.3's grade (`make metal-eco-grade`, run 34). Each start is rebuilt by make and held to its released final DEF by sha256, and spare cells already placed carry the new logic, with no cell added, removed, moved or resized and the fill kept. The plan and its review are in [doc/plan.rst](doc/plan.rst) (section Metal-only ECO (release 1.4)) and [doc/design_review.rst](doc/design_review.rst) (rows M1 to M3 and E1 to E8). The release sign-off of both parts, `make signoff SIGNOFF_FLAGS="--release -j 6"` on a clean checkout of commit a77dcbf with an empty build folder (run 37), rebuilt both chains and both ECOs byte for byte, gave SIGNOFF PASS with 31 checks under the release bars for each part with the figures of runs 33 and 34, and passed every project check of both. [signoff/pending](signoff/pending) is empty.

**Release 1.2** adds the pass signature: each pass sums the CRC-32 of the records it keeps, a frame whose two passes differ in signature is flagged bad, STATUS[4] gives that cause, and ID reads revision 0x02. It went onto release 1.1's routed layout as a functional ECO (`make functional-eco`, run 21): the start is release 1.1's final layout rebuilt from the frozen sources and held to its released DEF, the new and changed registers' cones are copied in with every start cell locked, and 504 spare cells are placed for later metal-only changes. The whole sign-off of the ECO layout (run 22) gave 29 passing checks with no margin given away; the release sign-off, `make signoff SIGNOFF_FLAGS="--release -j 6"` on a clean checkout of commit c042100 with an empty build folder (run 24), rebuilt both layouts and the views, gave SIGNOFF PASS with 31 checks under the release bars and the same figures, and passed the project's own checks. [signoff/pending](signoff/pending) is empty. Release 1.0 stays reproducible from commit ef0c43b and release 1.1 from commit 3a42327.

**Release 1.3** adds the 1.2 GHz grade, a new layout from release 1.2's sources (`make FROM=grade`) with its own constraints, layout settings (`flow/grade_1200.tcl`) and sign-off configuration (`signoff/posadas_clb_1200.toml`), and with release 1.2's function, ID, pins and LEF. Every group met 833 ps without an RTL change, useful skew or timing exception (runs 25 and 26). The whole sign-off of its final layout gave SIGNOFF PASS with 30 checks and recorded its figures (run 29, commit 423d970), and the release sign-off, `make signoff SIGNOFF_FLAGS="--release -j 6"` on a clean checkout of commit 423d970 with an empty build folder (run 31), rebuilt release 1.1's layout, release 1.2's ECO and the grade byte for byte, gave SIGNOFF PASS with 31 checks under the release bars for each part, and passed every project check of both. The release note is [doc/release.rst](doc/release.rst), and chip integration, the grade's differences included, is described in [doc/integration.rst](doc/integration.rst).

## Targets and measured results

Every figure names its run. Release 1.4's figures come from runs 33 (1.0 GHz)
and 34 (grade), the metal ECO of each part with partial sign-offs that
together ran every check, recorded at commit 7614ec6. Run 37, the release
sign-off of both parts from a clean checkout of commit a77dcbf, rebuilt both
final layouts byte for byte and gave the same figures in every check it ran. DRC
draws beyond sign-off's own are run 35 at commit a77dcbf. Where the ECO could
move a figure, the start's (release 1.2 or 1.3) stands beside it.

| target | specification | 1.0 GHz, release 1.4 | 1.2 GHz grade, release 1.4 |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty; the grade at 1.2 GHz (833 ps) | setup slack +106.9 ps (func SS; 1.2: +106.9); goal at least +101.9 ps (run 33, sign-off slack) | setup slack +55.2 ps (func SS; 1.3: +55.2); goal at least +50.2 ps (run 34, sign-off slack) |
| hold | met at FF, 10 ps uncertainty | +9.4 ps (func and shift, FF; 1.2: +9.4); goal at least +8 ps (run 33) | +9.0 ps (func and shift, FF; 1.3: +9.0); goal at least +8 ps (run 34) |
| new paths | the idle term single-cycle on `clk`, the copy a crossing bounded by one core period | idle term +553.8 ps at SS, snapshot to copy +846.3 ps under 1 ns, hold at least +13.9 ps at FF (run 33, the flow's extraction) | idle term +436.4 ps at SS, snapshot to copy +698.7 ps under 833 ps, hold at least +13.1 ps at FF (run 34, the flow's extraction) |
| ring clock | 100 MHz, asynchronous, 300 ps setup uncertainty | met in both modes; crossings, the new snapshot to copy among them, bounded by one core period (run 33, sign-off slack and crossings) | met in both modes; crossings bounded by one core period, 833 ps (run 34, sign-off slack and crossings) |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF (run 33, sign-off slack) | both timed at SS, TT and FF (run 34, sign-off slack) |
| scan and clock gating | full scan, gating throughout | 17,356 flops in 30 chains: 17,354 scan flops and the two new spare flops behind their scan muxes; 371 clock gates; shift simulation through every chain passes (run 33, metal-check-targets and metal-scan-shift) | 17,410 scan flops in 30 chains, the new flops among them in chains 13 and 0; shift simulation through every chain passes (run 34) |
| port budgets | atom 450 ps, pair 500 ps, bus 400 ps in and out, ring 4.0 ns | through the SS and FF timing models every port group has positive setup and hold slack (worst +159.2 ps setup at SS, +14.5 ps hold at FF); only the ring input group moved (run 33, metal-check-model) | every port group positive at 833 ps (worst +56.9 ps setup at SS, +15.3 ps hold at FF) (run 34, metal-check-model-grade) |
| outline and pins | rectangle 1.6:1 at 46% starting utilization, fixed at RTL freeze; pins fixed at release | die 230.904 x 144.180 um; base layers, pins, pin order and outline those of release 1.2 (frozen check), LEF byte for byte `views/posadas_clb.lef` (run 33, frozen and rebuilt) | base layers, pins, pin order and outline those of release 1.3 (frozen), LEF byte for byte `views/posadas_clb.lef` (run 34, frozen and rebuilt) |
| layers | signals M1 to M7, power on M8 and M9 | signal wires on M2 to M7 only, no net above M7 (run 33, sign-off routing and metal-check-targets) | the same (run 34) |
| Vt mix | SLVT at most 35% of cells | 3.6% SLVT (2,619 of 72,894 cells), unchanged (run 33, metal-check-targets) | 2.9% SLVT of 73,039 cells, unchanged (run 34) |
| static IR drop | at most 3% per rail; the block's own goal 1% | 0.56% (3.94 mV), estimate (run 33, sign-off ir) | 0.68% (4.73 mV), estimate (run 34, sign-off ir) |
| size | about 50,000 cells, nine SRAM macros | 72,894 placed cells, unchanged; 48,492 logic cells in the synthesis of release 1.4's sources (run 33, sign-off size) | 73,039 placed cells, unchanged; 50,298 logic cells synthesized at 833 ps (run 34) |
| input throughput | one record a cycle, less bank stalls (at least 999 per kcycle) | 1,000 (run 33, bench workload) | 1,000 (run 34) |
| pair throughput | 95% of twelve tests a cycle at 12 units (11,400 per kcycle) | 11,749 (run 33, bench workload) | 11,749 (run 34) |
| function | bit-exact against the reference model; STATUS[5] as the interface specification's table gives it, ID 0xC1B0030C | 12 bench runs pass on the RTL, the synthesized and the routed netlists, the idle test among them (run 33, bench and gatesim) | the same on the grade's netlists (run 34) |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% of lines and branches; 27 of 30 and 20 of 20; 18 of 18 of the project's mutants of the idle logic and ID (run 33, coverage and mutants; run 36, `make metal-mutants`) | 100% of lines and branches; 27 of 30 and 20 of 20 (run 34) |
| DRC and LVS | no error beyond a stock block's; every window with a rerouted wire drawn | DRC 0 markers beyond the stock classes; all 22 windows that hold a rerouted wire drawn by sign-off's own draw and seeds 6, 7, 9 and 11; LVS clean (run 33, drc and lvs; run 35) | DRC 0 markers beyond the stock classes; all 24 windows that hold a changed wire drawn by sign-off's own draw and 16 seeds (3, 4, 8, 10, 13 to 24); LVS clean (run 34, drc and lvs; run 35) |
| equivalence | routed netlist equal to the RTL | equiv proved against the synthesis of release 1.4's sources; rtl proved all points but 80 of 53,194 (`u_count.crc_value`), which rest on sign-off's 64 random runs of 20,000 cycles (run 33, sign-off equiv and rtl) | equiv proved; rtl all but 80 of 53,247, on random runs (run 34) |
| ECO | metal only: no cell added, removed, moved or resized, fill kept | 0 added, 0 removed, 0 moved, 0 resized; 48 nets routed again; 21 spare cells used, 427 left (run 33, frozen) | 0, 0, 0, 0; 44 nets routed again and the pin access of 2 more moved (46 at sign-off); 18 spares used, 430 left (run 34, frozen) |
| logic power | at most 0.1 mW above the start's: 22.00 mW and 27.26 mW | 21.90 mW (1.2: 21.90) (run 33, power) | 27.16 mW (1.3: 27.16) (run 34, power) |
| register clock skew | at SS, at most 60 ps at 1.0 GHz and 50 ps for the grade | 55.5 ps over 17,071 registers (run 33, metal-check-targets) | 30.2 ps over 17,125 registers (run 34, metal-check-targets-grade) |
| hand-off views | GDS, LEF, SS and FF timing models, netlist, SPEF, SDC | built by `make metal-views`; LEF equal to `views/posadas_clb.lef` and both models committed in `views/metal/`, all equal to the rebuilt ones (run 33, sign-off rebuilt) | built by `make metal-views-grade`; models in `views/metal/1200/` (run 34, sign-off rebuilt) |

Releases 1.2 and 1.3 keep the figures of their own records (runs 22, 29 and
31), which the release note lists.

Release 1.4 left power where it was: 78.18 mW on the workload at TT on the
1.0 GHz part (run 33) and 94.38 mW on the grade (run 34). The breakdown below
is release 1.2's and 1.3's, which the metal ECO changed by less than
0.01 mW. Power on the workload is 78.2 mW at TT (run 22), of which 56.3 mW is the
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

Closed in release 1.4:

- STATUS[5] idle and ID revision 0x03, defined in the interface
  specification (section Idle) by the work that a clock stop would lose, with
  a case table, the copy's worst age and the controller's rule for
  `atom_valid`, and reviewed with the ECO plan before wiring (M1 to M3 and E1
  to E8 in doc/design_review.rst);
- the RTL, testbench and model change as its own patch on a copy of release
  1.2's sources, with releases 1.2 and 1.3 still rebuilt byte for byte;
- the change as a metal-only ECO on both released layouts, each held to its
  released final DEF by sha256 before the ECO runs, with its own sign-off
  configuration and a `[frozen]` table that keeps base layers, pins, pin order
  and outline (runs 33 and 34);
- every new flop a scan flop in a chain of its own clock on both parts;
- every DRC window that holds a changed wire drawn on both parts, with no
  marker beyond the stock classes (run 35);
- the release sign-off of both parts from a clean checkout, SIGNOFF PASS
  under the release bars with every project check passing (run 37);
- the buffers of both released layouts measured by kind, unit and hold path,
  with the cause (run 32).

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

- On the grade the router moved the pin-access wiring of two nets that the
  ECO did not list, the root nets of the snapshot and status-copy gates'
  trees (by less than 0.2 um, beside the new leaves). It is a metal change
  like the rest, and its windows are among those checked, but the ECO did
  not route only the nets it changed (run 34).
- Sign-off's DRC draws 72 windows a run. The draws of run 35 cover every
  window that holds a changed wire, but not every window of the die: 84
  windows with logic cells (11.6% of them) on the 1.0 GHz part and 30 (1.4%)
  on the grade were not drawn for release 1.4, and a full-die run of the
  deck was not made. No wire that the ECO changed lies in them.
- Two rows of the idle case table give exact `clk` edges (a count pass of one
  record, a dropped pass) from a simulation of the RTL, not from a bench
  check, and two bench cases (the one-record pass and the six applies) rely
  on the snapshot recurring every six `clk` edges at the bench's clock
  ratio, so a change of the handshake would leave them without coverage
  rather than failing.
- The status copy's worst age (9 `ring_clk` plus 6 `clk` cycles) is derived
  from the RTL, and no run measured a read at that age.
- Run 32's hold buffers stay: 23,883 buffers on the 1.0 GHz part and 22,906
  on the grade, most of them hold buffers on scan links, caused by the flow's
  10 ps hold margin on links between different clock nets. A metal-only
  release can't remove them, and the hold repair in shift mode sees only the
  ungated flops.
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

It runs eight steps. On a clean clone of commit a77dcbf with an empty HOME
and build folder (`.ci/run`), beside five DRC draws of two cores each, it
took 19 minutes 3 seconds (8 passed, 0 failed). On a clean clone of commit
136f874 with nothing else running it took 15 minutes 25 seconds. Nothing was
moved out of CI to make room for the grade's two steps.

It runs the bench, coverage and mutant checks of the sign-off command on
release 1.4's sources (`FROM=metal`: the frozen sources with release 1.2's
patches in `eco/`, then the patch in `eco/metal/` on a copy of their own under
`build/metal/src`), and the CRC distance test. It then runs, on release 1.2's
sources (`FROM=eco`), the flow through global placement with every pin from
`flow/pins.txt` and its constraint, macro and supply checks, the early
sign-off on the placed design, the equivalence proof of the placed netlist
against the RTL, and the floorplan, pin and scan check, and last the grade's
flow (`FROM=grade`) through global placement with its placed checks in both
modes and the early sign-off of `signoff/posadas_clb_1200.toml`. Left out
of CI, with `make signoff` and the run records covering them: the metal ECO
of each part, because both routed starts and both ECOs took 13 minutes on
eight threads (run 33) on top of CI's 15 to 25, and `make metal-mutants`,
which took 20 minutes on four jobs (run 36).

`make signoff` signs off the two parts of release 1.4 in turn and prints the
time of each. `make signoff-metal` builds the 1.0 GHz chain: release 1.1's
layout from the frozen sources, held to its released final DEF, then release
1.2's functional ECO (`make functional-eco`), held to release 1.2's final DEF
(sha256 9a40dbc0...), then the metal ECO (`make metal-eco`) and its views
(`make metal-views`). It runs the whole sign-off of
`signoff/posadas_clb_metal.toml` and then the project's own checks
(`metal-check-targets`, `metal-scan-shift`, `metal-scan-en-delay`,
`metal-reset-x`, `metal-check-model` on both timing models,
`metal-check-model-bad`, which must see the model check fail on a model with
one slowed arc, `metal-map-bad`, which must see the ECO refuse a map that
reuses a spare and one that leaves a new net without a load,
`metal-scan-mux-bad`, which must see check-targets fail on a scan mux
fed from the tie, and `crc-distance`). `make signoff-metal-grade` builds the
grade from release 1.2's sources, holds it to release 1.3's final DEF (sha256
a76af886...), runs its metal ECO (`make metal-eco-grade`) and views, the whole
sign-off of `signoff/posadas_clb_metal_1200.toml`, and the same checks on the
grade (`metal-check-targets-grade`, `metal-scan-shift-grade`,
`metal-scan-en-delay-grade`, `metal-check-model-grade`).
`SIGNOFF_FLAGS=--release` applies the release bars. On a clean checkout of
commit a77dcbf `signoff-metal` took 82 minutes 49 seconds and
`signoff-metal-grade` 67 minutes 29 seconds, 150 minutes 18 seconds in all,
with six cores for sign-off beside four DRC draws of two cores each (run 37).
`make metal-drc-windows` and `make metal-drc-windows-grade` list the DRC
windows that hold a rerouted wire against sign-off's own draw and the seeds
under `build/signoff`, and fail while one is undrawn.

Releases 1.2 and 1.3, the starts of release 1.4, stay buildable at this
commit (`make functional-eco`, `make FROM=grade final`) and keep their
sign-offs: `make signoff-releases` runs `signoff-eco` and `signoff-grade`,
the release sign-off of run 31. On a clean checkout of commit 423d970
`signoff-eco` took 77 minutes 12 seconds and `signoff-grade` 70 minutes 33
seconds, with six cores for sign-off beside five DRC draws (run 31).
Each stage keeps its database under `build/` and is redone only when the
content of its inputs changes. The thread count is part of each stage's
stamp, so a different `THREADS` redoes every stage. `make eco-mutants` and
`make metal-mutants` run the project's mutants of release 1.2's and release
1.4's new logic against the bench, outside CI.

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
| `eco/` | the patch of release 1.2 to the frozen RTL, testbench and reference model, and in `eco/metal/` release 1.4's patch and the spare maps of both parts |
| `tests/` | four-state reset run, scan shift simulation, bad inputs of the layout, model and metal ECO checks, the CRC distance test and the mutants of release 1.2's and release 1.4's new logic |
| `constraints/` | SDC for the functional and scan shift modes, with the grade's own pair |
| `flow/` | floorplan, power grid, placement and scan, clock tree, routing, ECO, fix, final and view scripts, the functional ECO's patch stage, the spare cells, the metal ECO and its final stage, and the pin list |
| `scripts/` | the project's own layout, target and timing model checks, the DRC window report, the drop budget, track share and drop map of the power grid, the ECO's cone writer and map, and the pin list writer |
| `tools/` | the tool-specific make include and scripts |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes and release note |
| `views/` | the LEF of every part and release 1.2's SS and FF timing models (`make release-views`), the grade's in `views/1200/` (`make grade-release-views`), and release 1.4's in `views/metal/` and `views/metal/1200/` (`make metal-release-views`, `make metal-release-views-grade`) |
| `runs/` | run table, run records and sign-off excerpts |
