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

**Release 1.0, commit ef0c43b.** `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit, with an empty build folder (run 14 in [runs/](runs/runs.rst)), rebuilt the block to GDS and its hand-off views, gave SIGNOFF PASS with 30 checks under the release bars, and passed the project's own checks (check-layout, check-targets, scan-shift, reset-x, check-model, check-model-bad). [signoff/pending](signoff/pending) is empty. The release note is [doc/release.rst](doc/release.rst), and chip integration is described in [doc/integration.rst](doc/integration.rst).

## Targets and measured results

Figures are from run 14 (the release sign-off, commit ef0c43b) unless the row
names run 12 (the layout, its views and the project's checks, commit 9c615f7,
the same layout) or run 13 (the recorded figures, commit d3b88bb, the same
layout).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +94.9 ps (func SS); worst paths in runs/13_worst_paths.rst | run 13, sign-off slack |
| hold | met at FF, 10 ps uncertainty | +8.7 ps (func and shift, FF) | run 13, sign-off slack |
| ring clock | 100 MHz, asynchronous, 300 ps setup uncertainty | met in both modes; crossings bounded by one core period | run 14, sign-off slack and crossings |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +703.1 ps | run 13, sign-off slack |
| scan and clock gating | full scan, gating throughout | 17,214 scan flops in 30 chains (29 on clk of 583 to 584, 1 on ring_clk of 289); 343 clock gates; shift simulation through every chain passes | run 14, check-targets and scan-shift |
| port budgets | atom 450 ps, pair 500 ps, bus 400 ps in and out, ring 4.0 ns | held by the SDC; through the SS and FF timing models every port group has positive setup and hold slack (worst +145.1 ps setup at SS, +11.8 ps hold at FF) | run 14, sign-off sdc and clocks; run 12, check-model |
| outline | rectangle 1.6:1 at 46% starting utilization, fixed at RTL freeze | die 230.904 x 144.180 um (1.601:1, 33,292 um2); 46.30% starting utilization | run 14, sign-off goals and check-targets |
| edges | bus west and east, atom and ring north, pairs south | as specified; `fr_in[k]` and `fr_out[k]` on the same M6 track | run 14, check-layout; run 12 |
| layers | signals M1 to M7, power on M8 and M9 | signal wires on M2 to M7 (M1 only inside the pins' vias), no net above M7 | run 13, sign-off routing |
| Vt mix | SLVT at most 35% of cells | 1.2% SLVT, the rest LVT | run 14, check-targets |
| static IR drop | at most 3% per rail (3 mW a bank, 4 mW the count memory) | 2.34% on VSS and 2.27% on VDD (16.4 mV), estimate | run 14, sign-off ir |
| size | about 50,000 cells, nine SRAM macros | 51,787 logic cells, 75,059 placed cells | run 13, sign-off size and placement |
| input throughput | one record a cycle, less bank stalls (at least 999 per kcycle) | 1,000 | run 13, bench workload |
| pair throughput | 95% of twelve tests a cycle at 12 units (11,400 per kcycle) | 11,749 | run 13, bench workload and goals |
| function | bit-exact against the reference model | 12 bench runs pass on RTL, synthesized and routed netlists | run 14, bench and gatesim |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% of lines and branches; 28 of 30 and 20 of 20 | run 14, coverage and mutants |
| DRC and LVS | no error beyond a stock block's | DRC 0 markers beyond the stock classes on 252 of 360 windows (98.5% of the logic cells) over twelve seeds, and 0 on its own draw of 72 windows (253 of 360 with the seeds); LVS clean | run 12, drc seeds 1 to 12; run 14, drc and lvs |
| equivalence | routed netlist equal to the RTL | proved | run 14, sign-off equiv and rtl |
| hand-off views | GDS, LEF, SS and FF timing models, netlist, SPEF, SDC | built by `make views`; LEF and both models committed in `views/` and equal to the rebuilt ones | run 14, sign-off rebuilt |

Power on the workload is 81.3 mW at TT (run 13), of which 56.3 mW is the
memories' share as sign-off computes it from their Liberty views and the
assumed macro powers, so power and drop are estimates. The SRAM views are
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

Closed in release 1.0:

- the revised limits of the specification, with the pair-test goal for 12
  match units and the frozen die area, met with nothing in signoff/pending;
- the V0.M1.AUX.3 markers that only the sign-off deck saw, traced to the
  router's M1 jogs over cell V0 cuts and removed by routing signals from M2
  (run 12); the fix stage names no cell;
- DRC over twelve seeds (run 12), the worst paths on record (run 13);
- reset timing at `atom_ready`, `pair_valid` and `ring_out` checked by the
  bench, and an edge monitor on every output;
- the force-return bus pins aligned bit for bit, and its registers in the
  columns beside the bank row that the plan draws;
- hand-off views built by make, the LEF and timing models committed and
  compared by sign-off, and a check of the models against the port budgets.

Open or unchecked, with the reason:

- 107 of the die's 360 DRC windows were never drawn by the twelve seeds of
  run 12 or by run 14's own draw. 65 of them hold no logic cell, and the other
  42 hold 1.5% of the logic cells.
- Two mutants survive (28 of 30 caught, 20 of 20 in control logic, run 14).
  One drops the reset term in the clock gate of register-file entry 10, whose
  flops have no reset and are always written before they are read. The other
  leaves the first flop of the ring-reset synchronizer on `clk` never reset.
  The `ring_reset` run now resets the ring with status reads in flight and
  reads from the first edge after release, and the mutant still gives the
  same traces: the core's acknowledge follows the synchronized request within
  a cycle, and every new request reloads the snapshot before the ring copies
  it. No port shows either mutant.
- The block's static drop of 2.34% (VSS) exceeds the plan's own share of 1%
  per rail, which leaves the chip less than the 2% the plan gives it. The
  specification's limit of 3% for block and chip together is met.
- Timing, power and drop through the memories rest on typical-only views,
  derated by 10%, and on assumed macro powers.
- `scan_en` is held constant in both modes, so its tree is checked for slew
  but its delay is not timed (1.86 ns to the last flop at SS, run 12).

## Known weaknesses

- The model check places the block's clock pin one insertion delay early,
  taken as the midpoint of the model's clock-tree delays (up to 6.5 ps from
  the registers' mean), and applies the 5% OCV to that delay only. It checks
  no path from `rst_n` or `ring_rst_n`.
- The bench checks `atom_ready` at edges 1 and 2 of a core reset only where
  no stall is allowed, and the hold of a waiting pair beat through edge 2 in
  one reset of each `core_reset` run.
- `scan_out` is tied low in the RTL, so the edge monitor sees it change only
  in the netlist runs of gatesim.

- The whole flow's time depends on the routing: on an outline 0.6 um larger
  (run 07) it took 71 minutes instead of about eight.
- The worst setup paths are ripple adders (count scan, pair FIFO counts, hash
  scale), which leave +95 to +120 ps at SS; a faster adder would be the first
  change if the clock had to rise.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make test

It took 12 minutes 25 seconds on a clean clone of commit ef0c43b with an empty
HOME, beside a whole sign-off run (5 passed, 0 failed).

It runs the bench, coverage and mutant checks of the sign-off command, the flow
through global placement with its constraint, macro and supply checks, the
early sign-off on the placed design, the equivalence proof of the placed
netlist against the RTL, and the floorplan and scan check. `make signoff`
rebuilds every stage to GDS and the hand-off views, runs the whole sign-off and
then the project's own checks (`check-layout`, `check-targets`, `scan-shift`,
`reset-x`, `check-model` on both timing models, and `check-model-bad`, which
must see the model check fail on a model with one slowed arc).
`SIGNOFF_FLAGS=--release` applies the release bars. On a clean checkout it
took 34 minutes 35 seconds on eight threads (run 14). Each stage keeps its database under `build/posadas_clb/` and is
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
| `scripts/` | the project's own layout, target and timing model checks, and the DRC window report |
| `tools/` | the tool-specific make include and scripts |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes and release note |
| `views/` | the release's LEF and SS and FF timing models, generated by `make release-views` |
| `runs/` | run table, run records and sign-off excerpts |
