# Posadas-CLB

Posadas-CLB is one of the four cell-list binners of a molecular-dynamics node
chip. It takes each frame of atoms twice on a 64-bit valid/ready stream, bins
the atoms by cell into eight cell-memory banks, and streams the half shell of
every home cell past twelve match units. Pairs whose rounded squared distance
is within the programmed cutoff leave on a two-lane pair link. A 256-bit
force-return bus crosses the block through two register stages, and a register
ring on its own clock carries configuration and status. The block is a flat
hard macro in ASAP7 with nine SRAM macros, and it comes in two parts: one at
1.0 GHz and a 1.2 GHz grade, which is the same block laid out with `clk` at
833 ps on the same outline and pins. Release 1.5 is current for both parts.

![Layout of the routed block](runs/layout.png)

The picture is release 1.5's layout of the 1.0 GHz part, and the grade's is
`runs/layout_1200.png`.

**Release 1.5** mends two function faults of release 1.4 on both parts, with no new feature (ID still reads 0xC1B0030C). A set that reaches the core now closes the input at once, so the first record accepted after it always starts a frame on the new set. Release 1.4 could still take a record one or two `clk` edges later. A frame whose last cell (n_x · n_y · n_z − 1) ends at an offset other than the record count is now flagged bad on every grid. Release 1.4 compared cell 255, so on grids under 256 cells such a frame streamed. The RTL and testbench changes are patches in `eco/bugfix/` on a copy of release 1.4's sources (`FROM=bugfix`), and the bench tests `apply_open`, `apply_stream` and `last_offset` fail on release 1.4's RTL and pass on release 1.5's. The last-cell compare is too large for a metal-only change, so both parts are new layouts by the full flow on release 1.2's outline, pins and grid (`make bugfix-layout`, `make bugfix-layout-grade`, run 38), with the LEF byte for byte `views/posadas_clb.lef`, new timing models in `views/bugfix/` and fresh spare cells. The plan's section Release 1.5 and rows F1 and F2 of [doc/design_review.rst](doc/design_review.rst) give the design. The release sign-off, `make signoff SIGNOFF_FLAGS="--release -j 6"` on a clean checkout of commit d11e4ee with an empty build folder (run 42), rebuilt both layouts byte for byte and gave SIGNOFF PASS with 30 checks under the release bars for each part, and every project check of both passed. [signoff/pending](signoff/pending) is empty.

**Release 1.4** adds STATUS[5], idle, for the node's power controller, which may stop `clk` of a binner that has no work in flight, and raises the ID revision to 0x03 (ID reads 0xC1B0030C). The interface specification defines idle by the work that a clock stop would lose and gives a case table, and the testbench reads STATUS[5] in every case (test `idle`). The change went onto both released layouts as a metal-only ECO: release 1.2's at 1.0 GHz (`make metal-eco`, run 33) and release 1.3's grade (`make metal-eco-grade`, run 34). Each start is rebuilt by make and held to its released final DEF by sha256, and spare cells already placed carry the new logic, with no cell added, removed, moved or resized and the fill kept. The plan and its review are in [doc/plan.rst](doc/plan.rst) (section Metal-only ECO (release 1.4)) and [doc/design_review.rst](doc/design_review.rst) (rows M1 to M3 and E1 to E8). The release sign-off of both parts, `make signoff SIGNOFF_FLAGS="--release -j 6"` on a clean checkout of commit a77dcbf with an empty build folder (run 37), rebuilt both chains and both ECOs byte for byte, gave SIGNOFF PASS with 31 checks under the release bars for each part with the figures of runs 33 and 34, and passed every project check of both. [signoff/pending](signoff/pending) is empty.

**Release 1.2** adds the pass signature: each pass sums the CRC-32 of the records it keeps, a frame whose two passes differ in signature is flagged bad, STATUS[4] gives that cause, and ID reads revision 0x02. It went onto release 1.1's routed layout as a functional ECO (`make functional-eco`, run 21): the start is release 1.1's final layout rebuilt from the frozen sources and held to its released DEF, the new and changed registers' cones are copied in with every start cell locked, and 504 spare cells are placed for later metal-only changes. The whole sign-off of the ECO layout (run 22) gave 29 passing checks with no margin given away; the release sign-off, `make signoff SIGNOFF_FLAGS="--release -j 6"` on a clean checkout of commit c042100 with an empty build folder (run 24), rebuilt both layouts and the views, gave SIGNOFF PASS with 31 checks under the release bars and the same figures, and passed the project's own checks. [signoff/pending](signoff/pending) is empty. Release 1.0 stays reproducible from commit ef0c43b and release 1.1 from commit 3a42327.

**Release 1.3** adds the 1.2 GHz grade, a new layout from release 1.2's sources (`make FROM=grade`) with its own constraints, layout settings (`flow/grade_1200.tcl`) and sign-off configuration (`signoff/posadas_clb_1200.toml`), and with release 1.2's function, ID, pins and LEF. Every group met 833 ps without an RTL change, useful skew or timing exception (runs 25 and 26). The whole sign-off of its final layout gave SIGNOFF PASS with 30 checks and recorded its figures (run 29, commit 423d970), and the release sign-off, `make signoff SIGNOFF_FLAGS="--release -j 6"` on a clean checkout of commit 423d970 with an empty build folder (run 31), rebuilt release 1.1's layout, release 1.2's ECO and the grade byte for byte, gave SIGNOFF PASS with 31 checks under the release bars for each part, and passed every project check of both. The release note is [doc/release.rst](doc/release.rst), and chip integration, the grade's differences included, is described in [doc/integration.rst](doc/integration.rst).

## Targets and measured results

Every figure names its run. Release 1.5's figures come from runs 38 (layout,
logic and timing checks of both parts) and 39 (function, power and drop),
partial sign-offs that together ran every check and recorded the figures.
Run 42, the release sign-off from a clean checkout of commit d11e4ee, rebuilt both final layouts byte for byte and gave the same figures in every check. Release 1.4's figures (runs 33 and 34) stand beside
where they moved.

| target | specification | 1.0 GHz, release 1.5 | 1.2 GHz grade, release 1.5 |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty; the grade at 1.2 GHz (833 ps) | setup slack +115.3 ps (func SS; 1.4: +106.9) (run 38, sign-off slack) | setup slack +42.6 ps (func SS, `pair_ready` to `u_pair_out.out_last`; 1.4: +55.2) (run 38, sign-off slack) |
| hold | met at FF, 10 ps uncertainty | +8.8 ps (func and shift, FF; 1.4: +9.4) (run 38) | +8.7 ps (func and shift, FF; 1.4: +9.0) (run 38) |
| ring clock | 100 MHz, asynchronous, 300 ps setup uncertainty | met in both modes; crossings bounded by one core period (run 38, sign-off slack and crossings) | met in both modes; crossings bounded by one core period, 833 ps (run 38) |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF (run 38, sign-off slack) | both timed at SS, TT and FF (run 38) |
| scan and clock gating | full scan, gating throughout | 17,420 scan flops in 30 chains, the 56 spare flops among them; 371 clock gates; shift simulation through every chain passes (run 38, check-targets and scan-shift) | the same counts (run 38) |
| port budgets | atom 450 ps, pair 500 ps, bus 400 ps in and out, ring 4.0 ns | through the SS and FF timing models every port group has positive setup and hold slack (worst +181.0 ps setup at SS in the pair output group, +20.1 ps hold at FF) (run 38, check-model) | every group positive at 833 ps (worst +31.1 ps setup at SS in the pair output group, +13.2 ps hold at FF) (run 38, check-model) |
| outline and pins | rectangle 1.6:1 at 46% starting utilization, fixed at RTL freeze; pins fixed at release | die 230.904 x 144.180 um; pins, pin order and outline those of release 1.2 (frozen, 0 changes); LEF byte for byte `views/posadas_clb.lef` (run 38, frozen and rebuilt) | the same (run 38) |
| layers | signals M1 to M7, power on M8 and M9 | signal wires on M2 to M7 only, no net above M7 (run 38, sign-off routing and check-targets) | the same (run 38) |
| Vt mix | SLVT at most 35% of cells | 3.5% SLVT of 74,443 cells (run 38, check-targets) | 1.4% SLVT of 72,286 cells (run 38) |
| static IR drop | at most 3% per rail; the block's own goal 1% | 0.79% VDD (5.52 mV), 0.42% VSS, estimate (run 38, sign-off ir) | 0.67% VDD (4.72 mV), 0.57% VSS, estimate (run 38) |
| size | about 50,000 cells, nine SRAM macros | 48,682 logic cells synthesized, 74,443 placed cells (run 38, sign-off size) | 50,263 logic cells synthesized at 833 ps, 72,286 placed (run 38) |
| input throughput | one record a cycle, less bank stalls (at least 999 per kcycle) | 1,000 (run 39, bench workload) | 1,000 (run 39) |
| pair throughput | 95% of twelve tests a cycle at 12 units (11,400 per kcycle) | 11,749 (run 39, bench workload) | 11,749 (run 39) |
| function | bit-exact against the reference model; the configuration and bad-frame rules of the interface specification | 12 bench runs pass on the RTL, among them `apply_open`, `apply_stream` and `last_offset`; every run also passes on the synthesized and the final netlists (run 39, bench and gatesim) | the same on the grade's netlists (run 39) |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% of lines and branches; 27 of 30 and 20 of 20; 7 of 7 of the project's mutants of the mended logic (run 39, coverage and mutants; run 40, `make bugfix-mutants`) | 100% of lines and branches; 27 of 30 and 20 of 20 (run 39) |
| DRC and LVS | no error beyond a stock block's | DRC 0 markers beyond the stock classes on sign-off's draw and seeds 1 to 4, 203 of 360 windows; LVS clean (run 38, drc and lvs; run 41) | DRC 0 beyond the stock classes on sign-off's draw and seeds 1 and 2, 158 of 360 windows; LVS clean (run 38; run 41) |
| equivalence | routed netlist equal to the RTL | equiv proved against the synthesis of release 1.5's sources; rtl proved all points but 82 of 53,272 (`u_count.crc_value`), which rest on sign-off's 64 random runs of 20,000 cycles (run 38, sign-off equiv and rtl) | equiv proved; rtl all but 83 of 53,272, on random runs (run 38) |
| logic power | the project's bar: within 5% of release 1.4's 21.90 mW and 27.16 mW | 21.95 mW (1.4: 21.90) (run 38, power) | 27.21 mW (1.4: 27.16) (run 38, power) |
| register clock skew | at SS, at most 60 ps at 1.0 GHz and 50 ps for the grade | 36.9 ps over 17,135 registers (1.4: 55.5) (run 38, check-targets) | 25.3 ps over 17,135 registers (1.4: 30.2) (run 38) |
| hand-off views | GDS, LEF, SS and FF timing models, netlist, SPEF, SDC | built by `make bugfix-views`; LEF equal to `views/posadas_clb.lef` and both models committed in `views/bugfix/`, all equal to the rebuilt ones (run 38, sign-off rebuilt) | built by `make bugfix-views-grade`; models in `views/bugfix/1200/` (run 38) |

Earlier releases keep the figures of their own records (runs 22, 29, 31, 33,
34 and 37), which the release note lists.

Power on the workload at TT is 78.19 mW on the 1.0 GHz part and 94.44 mW on
the grade (run 38), of which 56.24 mW and 67.22 mW are the memories' share as
sign-off computes it from their Liberty views and the assumed macro powers,
so power and drop are estimates. Logic power is 21.95 mW at 1.0 GHz: 5.35 mW
in the clock network, 10.50 mW in the flops and 6.10 mW in the other cells.
The grade's 27.21 mW splits into 7.25, 12.39 and 7.58 mW. The SRAM views are
typical only and derated by 10%, so paths through the memories are estimates
too.

## Hand-off views

`make bugfix-views` writes every view of the 1.0 GHz part into
`build/posadas_clb_bugfix/views/` from its final layout, and
`make bugfix-release-views` copies its two timing models into
`views/bugfix/`. `make bugfix-views-grade` and
`make bugfix-release-views-grade` do the same for the grade, into
`build/posadas_clb_bugfix_1200/views/` and `views/bugfix/1200/`. The LEF of
both parts is `views/posadas_clb.lef`, which each part's sign-off compares
with the one it builds. The integration notes describe each view and how to
use it.

| view | file | committed |
|---|---|---|
| GDS, memories as LEF views | `posadas_clb.gds` | no |
| LEF abstract | `posadas_clb.lef` | `views/posadas_clb.lef` |
| timing model, SS and FF | `posadas_clb_SS.lib`, `posadas_clb_FF.lib` | `views/` |
| netlist, scan stitched, no fill | `posadas_clb.v` | no |
| parasitics | `posadas_clb_SS.spef`, `posadas_clb_FF.spef` (one extraction) | no |
| constraints, func and shift | `posadas_clb_func.sdc`, `posadas_clb_shift.sdc` | no |

## Closed and open

Closed in release 1.5:

- a set that reaches the core closes the input at once: the count pass is
  held from the cycle in which the core takes the set, and `atom_ready`
  stays low for a pass that opens while held (bench tests `apply_open` and
  `apply_stream`, which sweep the set's arrival over the edges around the
  first record and around the opening of the pass);
- the range fill compares the end offset of the grid's last cell with the
  record count on every grid (bench test `last_offset`, on five grids under
  256 cells and a 256-cell control);
- both tests and the reference model's check fail on release 1.4's RTL, and
  the seven project mutants of the mended lines are caught (run 40);
- both parts laid out anew on release 1.2's outline, pins and grid, each
  with its own sign-off configuration, the LEF unchanged and 56 spare
  clusters with scan flops (run 38);
- the interface specification and the plan state the nine points that a
  testbench had to guess: read timing on the ring, requests to read-only and
  unused addresses, the active registers and the handshakes across a core
  reset, the reopening after a set reaches a drained block, when FRAMES and
  DROPS count, clock ratios, and how the throughput figures are counted and
  on what workload.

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

- Sign-off's DRC draws 72 of the die's 360 windows a run. Release 1.5's
  layouts are new, so no earlier draw covers them. The draws of run 41 (sign-off's own, seeds 1 to 4 at 1.0 GHz and 1 and 2 on the grade) cover 203 and 158 of the 360 windows, which hold 86.3% and 70.9% of the logic cells, all with no marker beyond the stock classes. A full-die
  run of the deck was not made.
- ID still reads 0xC1B0030C, so software can't tell release 1.5 from
  release 1.4 by the ID register. The mends add no feature, and a new
  revision would change the register table.
- `apply_open` checks `atom_ready` at edge c+1 only. A record taken later
  while the set is pending is still caught, because the frame after c must
  run on the new set. The bench places c from the ports alone, and the ring
  reads confirm it only to within one `ring_clk` period. The exact edge was
  compared with the RTL's `apply_pending` in a simulation with an internal
  probe, which agreed in all 14 timed applies but is not part of the bench.
- `apply_stream` measures where the next count pass opens once, on a
  calibration frame (78 edges after the scatter pass's `atom_last`), and
  places c from that figure in every case. It checks the specification's 8
  cycles from the `pair_last` beat (5 measured). The 8 cycles from a set
  that reaches a drained block, which the interface specification now
  states, are not measured by a bench test.
- A frame with a record moved into the last cell is flagged by release 1.4
  too, since its decreasing-offset check runs on into the cells above the
  grid, so those cases of `last_offset` guard only the mended RTL.
- The grade keeps 12.6 ps less setup margin than release 1.4: its worst path
  runs from `pair_ready` to `u_pair_out.out_last` at +42.6 ps (run 38), and
  the pair output group reads +31.1 ps through the SS model.
- Two rows of the idle case table give exact `clk` edges (a count pass of one
  record, a dropped pass) from a simulation of the RTL, not from a bench
  check, and two bench cases (the one-record pass and the six applies) rely
  on the snapshot recurring every six `clk` edges at the bench's clock
  ratio, so a change of the handshake would leave them without coverage
  rather than failing.
- The status copy's worst age (9 `ring_clk` plus 6 `clk` cycles) is derived
  from the RTL, and no run measured a read at that age.
- Sign-off's rtl check rests 82 points at 1.0 GHz and 83 on the grade
  (`u_count.crc_value`) on its 64 random runs of 20,000 cycles, which found
  no difference (run 38). A synthesis that the proof follows more easily left
  68 points and cost 23.5 ps of setup in the flow, so it was not taken
  (run 27).
- Run 32's census of buffers by kind and cause covered release 1.4's
  layouts and was not repeated on release 1.5's. The flow's 10 ps hold
  margin on scan links between different clock nets, which caused most of
  those buffers, is unchanged.
- Three of sign-off's mutants survive on both parts (27 of 30 caught, 20 of
  20 in control logic, run 39), the same three as since release 1.1. One
  drops the reset term in the clock gate of register-file entry 10, whose
  flops have no reset and are always written before they are read. One
  leaves the first flop of the ring-reset synchronizer on `clk` never reset:
  the core's acknowledge follows the synchronized request within a cycle and
  every new request reloads the snapshot before the ring copies it. The third
  holds `next_single[1]` of the stream engine's next-cell descriptor at 0 in
  the step that first writes it, and step 4 always writes it again before
  use. No port shows any of them, so no test can catch them.
- The starting utilization is 45.5% at 1.0 GHz and 46.0% on the grade, on
  the outline frozen at 46.05%, and the block has 48,682 logic cells against
  about 50,000. `MATCH_UNITS` is at its top of 12, and no logic is added to
  reach a size.
- The block's drop is measured with every M9 strap as an ideal source. The
  chip must feed each strap along its length (the integration notes give the
  feed), and the drop along M9 inside the outline is the chip's.
- Timing, power and drop through the memories rest on typical-only views,
  derated by 10%, and on assumed macro powers (3.6 and 4.8 mW in the grade),
  so they are estimates in both parts.
- `scan_en` is held constant in both modes, so sign-off checks its tree for
  slew but never times its delay. `scripts/scan_en_delay.tcl`
  (`make FROM=bugfix scan-en-delay`) measures it at SS without derate: 2.01 ns
  with the worst SE setup over 17,791 pins at 1.0 GHz and 2.16 ns on the
  grade, against half the 10 ns shift period (run 38).
- `make signoff-releases`, the sign-offs of releases 1.2 to 1.4, was not run
  at this commit. Releases 1.2 and 1.3 were last signed off by run 31 and
  release 1.4 by run 37.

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
- The worst setup paths at 1.0 GHz are the match units' M1 subtract and
  compare from the M0 registers to `distance_1` (+115.3 ps at SS, run 38); a
  faster subtractor would be the first change if the clock had to rise. On
  the grade the pair output's `pair_ready` path now limits (+42.6 ps).
- The functional ECO finds changed registers with the equivalence checker on
  the two synthesized netlists and copies whole cones, so logic that an
  unchanged register shares with a changed one is duplicated (the ID and
  STATUS read mux, for one). It matches registers by their synthesized
  names, so it can't start from a layout whose logic sits in spare cells,
  which is why release 1.5 is a new layout.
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

It runs eight steps. On a clean clone of commit ba6bc92 with an empty HOME and
build folder (`.ci/run`), beside two partial sign-offs, it took 20 minutes 50
seconds (8 passed, 0 failed).

It runs the bench, coverage and mutant checks of the sign-off command on
release 1.5's sources (`FROM=bugfix`: the frozen sources with release 1.2's
patch in `eco/`, release 1.4's in `eco/metal/` and release 1.5's in
`eco/bugfix/`, each on a copy of its own, the last under
`build/bugfix/src`), and the CRC distance test. It then runs, on the same
sources, the 1.0 GHz flow through global placement with every pin from
`flow/pins.txt` and its constraint, macro and supply checks, the early
sign-off on the placed design, the equivalence proof of the placed netlist
against the RTL, and the floorplan, pin and scan check, and last the grade's
flow (`FROM=bugfix_grade`) through global placement with its placed checks
in both modes and its early sign-off. Left out of CI, with `make signoff`
and the run records covering them: the routed layouts (about 4 minutes each
on eight threads, run 38, but their sign-off takes most of an hour a part)
and `make bugfix-mutants`, which took 17 minutes 34 seconds on four jobs
(run 40).

`make signoff` signs off the two parts of release 1.5 in turn and prints the
time of each. `make signoff-bugfix` first builds release 1.1's layout and
release 1.2's functional ECO (`make functional-eco`), whose final DEF holds
the pins and outline that sign-off's frozen check compares with, then lays
out release 1.5 at 1.0 GHz and writes its views (`make bugfix-views`). It
runs the whole sign-off of `signoff/posadas_clb_bugfix.toml` and then the
project's own checks: check-layout, check-targets, scan-shift,
scan-en-delay, reset-x and check-model on both timing models, all under
`FROM=bugfix`, `bugfix-check-model-bad`, which must see the model check
fail on a model with one slowed arc, and `crc-distance`. `make
signoff-bugfix-grade` does the same for the grade with
`signoff/posadas_clb_bugfix_1200.toml` and `FROM=bugfix_grade`.
`SIGNOFF_FLAGS=--release` applies the release bars. On a clean checkout of
commit d11e4ee `signoff-bugfix` took 80 minutes 26 seconds with six cores for
sign-off beside two DRC draws of two cores each, and `signoff-bugfix-grade`
71 minutes 44 seconds, 152 minutes 10 seconds in all (run 42). The
checkout stood where no locked limits were beside it, so lock was not
applicable in that run. It passed at this commit on both configurations
(`signoff run ... --only lock`).

Releases 1.2, 1.3 and 1.4 stay buildable at this commit (`make
functional-eco`, `make FROM=grade final`, `make metal-eco`, `make
metal-eco-grade`) and keep their sign-offs: `make signoff-releases` runs
`signoff-eco`, `signoff-grade`, `signoff-metal` and `signoff-metal-grade`.
Each stage keeps its database under `build/` and is redone only when the
content of its inputs changes. The thread count is part of each stage's
stamp, so a different `THREADS` redoes every stage. `make eco-mutants`,
`make metal-mutants` and `make bugfix-mutants` run the project's mutants of
the new logic of releases 1.2, 1.4 and 1.5 against the bench, outside CI.
`make metal-drc-windows` and `make metal-drc-windows-grade` list release
1.4's DRC windows that hold a rerouted wire against the draws under
`build/signoff`.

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
| `eco/` | the patch of release 1.2 to the frozen RTL, testbench and reference model, in `eco/metal/` release 1.4's patch and the spare maps of both parts, and in `eco/bugfix/` release 1.5's RTL and testbench patches |
| `tests/` | four-state reset run, scan shift simulation, bad inputs of the layout, model and metal ECO checks, the CRC distance test and the mutants of the new logic of releases 1.2, 1.4 and 1.5 |
| `constraints/` | SDC for the functional and scan shift modes, with the grade's own pair |
| `flow/` | floorplan, power grid, placement and scan, clock tree, routing, ECO, fix, final and view scripts, the functional ECO's patch stage, the spare cells, the metal ECO and its final stage, the settings of the grade and of release 1.5 at 1.0 GHz, and the pin list |
| `scripts/` | the project's own layout, target and timing model checks, the DRC window report, the drop budget, track share and drop map of the power grid, the ECO's cone writer and map, and the pin list writer |
| `tools/` | the tool-specific make include and scripts |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes and release note |
| `views/` | the LEF of every part and release 1.2's SS and FF timing models (`make release-views`), the grade's in `views/1200/` (`make grade-release-views`), release 1.4's in `views/metal/` and `views/metal/1200/` (`make metal-release-views`, `make metal-release-views-grade`), and release 1.5's in `views/bugfix/` and `views/bugfix/1200/` (`make bugfix-release-views`, `make bugfix-release-views-grade`) |
| `runs/` | run table, run records and sign-off excerpts |
