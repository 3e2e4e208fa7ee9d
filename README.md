# Posadas-CLB

Posadas-CLB is one of the four cell-list binners of a molecular-dynamics node
chip. It takes each frame of atoms twice on a 64-bit valid/ready stream, bins
the atoms by cell into eight cell-memory banks, and streams the half shell of
every home cell past twelve match units. Pairs whose rounded squared distance
is within the programmed cutoff leave on a two-lane pair link. A 256-bit
force-return bus crosses the block through two register stages, and a register
ring on its own clock carries configuration and status. The block is a flat
hard macro in ASAP7 at 1.0 GHz with nine SRAM macros.

![Layout of the routed block](runs/layout.png)

**Release 1.1, commit 3a42327.** `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit, with an empty build folder (run 19 in [runs/](runs/runs.rst)), rebuilt the block to GDS and its hand-off views, gave SIGNOFF PASS with 30 checks under the release bars, and passed the project's own checks (check-layout, check-targets, scan-shift, reset-x, check-model, check-model-bad). [signoff/pending](signoff/pending) is empty. Release 1.1 brings the block's static drop within its own 1% share of each rail and takes logic power on the workload down by 15%. Release 1.0 stays reproducible from commit ef0c43b. The release note is [doc/release.rst](doc/release.rst), and chip integration is described in [doc/integration.rst](doc/integration.rst).

## Targets and measured results

Figures are from run 19 (the release sign-off of commit 3a42327) unless the
row names run 18 (the whole sign-off that recorded the figures, commit
ab0ec53, the same layout).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +106.9 ps (func SS) | run 19, sign-off slack |
| hold | met at FF, 10 ps uncertainty | +9.4 ps (func and shift, FF) | run 19, sign-off slack |
| ring clock | 100 MHz, asynchronous, 300 ps setup uncertainty | met in both modes; crossings bounded by one core period | run 19, sign-off slack and crossings |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | run 19, sign-off slack |
| scan and clock gating | full scan, gating throughout | 17,214 scan flops in 30 chains; 371 clock gates; shift simulation through every chain passes | run 19, check-targets and scan-shift |
| port budgets | atom 450 ps, pair 500 ps, bus 400 ps in and out, ring 4.0 ns | held by the SDC; through the SS and FF timing models every port group has positive setup and hold slack (worst +160.4 ps setup at SS, +13.6 ps hold at FF) | run 19, sign-off sdc and clocks, check-model |
| outline | rectangle 1.6:1 at 46% starting utilization, fixed at RTL freeze | die 230.904 x 144.180 um (1.601:1, 33,292 um2), frozen at 46.05%; 45.1% starting utilization since the clock gates of release 1.1 | run 19, sign-off goals and check-targets |
| edges | bus west and east, atom and ring north, pairs south | as specified; `fr_in[k]` and `fr_out[k]` on the same M6 track | run 19, check-layout |
| layers | signals M1 to M7, power on M8 and M9 | signal wires on M2 to M7 (M1 only inside the pins' vias), no net above M7; supply pins on M9 | run 19, sign-off routing and check-targets |
| Vt mix | SLVT at most 35% of cells | 3.6% SLVT, the rest LVT | run 19, check-targets |
| static IR drop | at most 3% per rail (3 mW a bank, 4 mW the count memory); the block's share 1% | 0.56% on VDD (3.94 mV) and 0.45% on VSS (3.14 mV), estimate | run 19, sign-off ir and goals |
| size | about 50,000 cells, nine SRAM macros | 48,061 logic cells | run 19, sign-off size |
| input throughput | one record a cycle, less bank stalls (at least 999 per kcycle) | 1,000 | run 19, bench workload |
| pair throughput | 95% of twelve tests a cycle at 12 units (11,400 per kcycle) | 11,749 | run 19, bench workload and goals |
| function | bit-exact against the reference model | 12 bench runs pass on RTL, synthesized and routed netlists | run 19, bench and gatesim |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% of lines and branches; 27 of 30 and 20 of 20 | run 19, coverage and mutants |
| DRC and LVS | no error beyond a stock block's | DRC 0 markers beyond the stock classes on its own draw of 72 windows, and on 258 of 360 windows (98.5% of the logic cells) over twelve more seeds; LVS clean | run 19, drc and lvs; run 20, drc seeds 1 to 12 |
| equivalence | routed netlist equal to the RTL | proved | run 19, sign-off equiv and rtl |
| hand-off views | GDS, LEF, SS and FF timing models, netlist, SPEF, SDC | built by `make views`; LEF and both models committed in `views/` and equal to the rebuilt ones | run 19, sign-off rebuilt |

Power on the workload is 77.6 mW at TT (run 18), of which 56.3 mW is the
memories' share as sign-off computes it from their Liberty views and the
assumed macro powers, so power and drop are estimates. Logic power is
21.3 mW, against 25.0 mW in release 1.0: 5.1 mW in the clock network,
10.2 mW in the flops and 6.0 mW in the other cells. The SRAM views are
typical only and derated by 10%, so paths through the memories are estimates
too.

## Hand-off views

`make views` writes every view into `build/posadas_clb/views/` from the final
layout, and `make release-views` copies the three committed ones into
`views/`. The integration notes describe each view and how to use it.

| view | file | committed |
|---|---|---|
| GDS, memories as LEF views | `posadas_clb.gds` | no |
| LEF abstract | `posadas_clb.lef` | `views/posadas_clb.lef` |
| timing model, SS and FF | `posadas_clb_SS.lib`, `posadas_clb_FF.lib` | `views/` |
| netlist, scan stitched, no fill | `posadas_clb.v` | no |
| parasitics | `posadas_clb_SS.spef`, `posadas_clb_FF.spef` (one extraction) | no |
| constraints, func and shift | `posadas_clb_func.sdc`, `posadas_clb_shift.sdc` | no |

## Closed and open

Closed in release 1.1:

- a drop budget of release 1.0 by part of the supply path (run 15), and a
  power grid designed from it that holds the static drop within the block's
  1% share of each rail, now a goal of the project's sign-off configuration;
- logic power on the workload 15.0% below release 1.0, from clock gates on
  datapath registers (run 16) and smaller leaf buffers in the clock tree
  (run 17), with no margin given away: setup +106.9 ps and hold +9.4 ps;
- the review of the grid and the gates in doc/design_review.rst;
- DRC over twelve seeds on the new layout (run 20), all clean;
- check-targets names M1 as reached by vias and pin access only, as
  check-layout and this table do.

Closed in release 1.0: the revised limits of the specification, the
V0.M1.AUX.3 markers (run 12), DRC over twelve seeds (run 12), the worst paths
on record (run 13), reset timing at the handshake outputs, the bus pins
aligned bit for bit, and the hand-off views built by make and compared by
sign-off.

Open or unchecked, with the reason:

- 102 of the die's 360 DRC windows were never drawn by run 18's draw or the
  twelve seeds of run 20. 63 of them hold no logic cell, and the other 39
  hold 1.5% of the logic cells.
- Three mutants survive (27 of 30 caught, 20 of 20 in control logic, run 18).
  One drops the reset term in the clock gate of register-file entry 10, whose
  flops have no reset and are always written before they are read. One
  leaves the first flop of the ring-reset synchronizer on `clk` never reset:
  the `ring_reset` run resets the ring with status reads in flight and reads
  from the first edge after release, and the traces stay the same, because
  the core's acknowledge follows the synchronized request within a cycle and
  every new request reloads the snapshot before the ring copies it. The third
  holds `next_single[1]` of the stream engine's next-cell descriptor at 0 in
  the answer step that first writes it, and step 4 always writes it again
  before the descriptor is used. No port shows any of them, and the testbench
  is locked.
- The starting utilization is 45.1% on the outline frozen at 46.05%, since
  the clock gates took out 3,726 cells, and the block has 48,061 logic cells
  against about 50,000. `MATCH_UNITS` is at its top of 12, and no logic is
  added to reach a size.
- Global routing in the route stage leaves one GCell on M6 at capacity, at
  the top of the register file's fence; the ECO's global route has none, and
  detailed routing ends with no violation.
- The block's drop is measured with every M9 strap as an ideal source. The
  chip must feed each strap along its length (the integration notes give the
  feed), and the drop along M9 inside the outline is the chip's.
- Timing, power and drop through the memories rest on typical-only views,
  derated by 10%, and on assumed macro powers.
- `scan_en` is held constant in both modes, so its tree is checked for slew
  but its delay is not timed (1.96 ns to the last of its 17,585 pins at SS,
  run 18).
- The pin sides and the bus pins are as in release 1.0, but the pin placer
  follows the netlist, so `clk`, `rst_n`, `scan_en`, `ring_rst_n`, the ring
  group and `scan_out` moved along the north and south edges within their
  spans (by up to 14 um). The integration notes give the new positions.

## Known weaknesses

- The model check places the block's clock pin one insertion delay early,
  taken as the midpoint of the model's clock-tree delays (up to 5.2 ps from
  the registers' mean, run 18), and applies the 5% OCV to that delay only. It checks
  no path from `rst_n` or `ring_rst_n`.
- The bench checks `atom_ready` at edges 1 and 2 of a core reset only where
  no stall is allowed, and the hold of a waiting pair beat through edge 2 in
  one reset of each `core_reset` run.
- `scan_out` is tied low in the RTL, so the edge monitor sees it change only
  in the netlist runs of gatesim.
- The whole flow's time depends on the routing: on an outline 0.6 um larger
  (run 07) it took 71 minutes instead of about eight.
- The worst setup paths are the match units' M1 subtract and compare from
  the M0 registers to `distance_1`, which leave +107 to +130 ps at SS (run 18);
  a faster subtractor would be the first change if the clock had to rise.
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

It took 18 minutes 1 second on a clean clone of commit 94bdd80 with an empty
HOME, beside a release sign-off run and three DRC draws (5 passed, 0 failed).

It runs the bench, coverage and mutant checks of the sign-off command, the flow
through global placement with its constraint, macro and supply checks, the
early sign-off on the placed design, the equivalence proof of the placed
netlist against the RTL, and the floorplan and scan check. `make signoff`
rebuilds every stage to GDS and the hand-off views, runs the whole sign-off and
then the project's own checks (`check-layout`, `check-targets`, `scan-shift`,
`reset-x`, `check-model` on both timing models, and `check-model-bad`, which
must see the model check fail on a model with one slowed arc).
`SIGNOFF_FLAGS=--release` applies the release bars. On a clean checkout it
took 46 minutes 36 seconds on eight threads, on a loaded machine (run 19). Each stage keeps its database under `build/posadas_clb/` and is
redone only when the content of its inputs changes. The thread count is part
of each stage's stamp, so a different `THREADS` redoes every stage.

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
| `tests/` | four-state reset run, scan shift simulation, bad inputs of the layout and model checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement and scan, clock tree, routing, ECO, fix, final and view scripts |
| `scripts/` | the project's own layout, target and timing model checks, the DRC window report, and the drop budget, track share and drop map of the power grid |
| `tools/` | the tool-specific make include and scripts |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes and release note |
| `views/` | the release's LEF and SS and FF timing models, generated by `make release-views` |
| `runs/` | run table, run records and sign-off excerpts |
