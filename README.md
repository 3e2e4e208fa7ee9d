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

**Status: SIGNOFF PASS.** `make signoff` on a clean checkout of commit 0f4453b (run 11 in [runs/](runs/runs.rst)) rebuilt the block to GDS, passed all 29 sign-off checks that apply, and passed the project's own checks (check-layout, check-targets, scan-shift, reset-x). Run 10 recorded the figures on the same layout. One limit of the specification is listed in [signoff/pending](signoff/pending), because the locked pair-test goal is for eight match units. The RTL is frozen at `MATCH_UNITS` 12, and the outline with it.

## Targets and measured results

Measured figures are from run 10 (commit 2c35927), the whole sign-off run
that recorded them, and from the project's checks in run 11 (commit 0f4453b),
which rebuilt the same layout from a clean checkout, unless the row names
another run.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +62.3 ps (func SS) | run 10, sign-off slack |
| hold | met at FF, 10 ps uncertainty | +8.4 ps (func and shift, FF) | run 10, sign-off slack |
| ring clock | 100 MHz, asynchronous, 300 ps setup uncertainty | met in both modes; crossings bounded by one core period | run 10, sign-off slack and crossings |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +706.5 ps | run 10, sign-off slack |
| scan and clock gating | full scan, gating throughout | 17,214 scan flops in 30 chains (29 on clk of 583 to 584, 1 on ring_clk of 289); 343 clock gates; shift simulation through every chain passes | run 11, check-targets and scan-shift |
| port budgets | atom 450 ps, pair 500 ps, bus 400 ps in and out, ring 4.0 ns | held by the SDC; port-register skew 13.6 ps | run 10, sign-off sdc and clocks |
| outline | rectangle 1.6:1 at 46% starting utilization, fixed at RTL freeze | die 230.904 x 144.180 um (1.601:1); 46.05% at freeze, 46.30% with the later reset and frame start changes | run 11, check-targets |
| edges | bus west and east, atom and ring north, pairs south | as specified | run 11, check-layout |
| layers | signals M1 to M7, power on M8 and M9 | signal wires on M1 to M7 only | run 10, sign-off routing, and run 11, check-targets |
| Vt mix | SLVT at most 35% of cells | 0.8% SLVT, the rest LVT | run 11, check-targets |
| static IR drop | at most 3% per rail (3 mW a bank, 4 mW the count memory) | 2.33% (16.3 mV), estimate | run 10, sign-off ir |
| size | about 50,000 cells, nine SRAM macros | 51,787 logic cells, 75,221 placed cells | run 10, sign-off size and placement |
| input throughput | one record a cycle, less bank stalls (at least 999 per kcycle) | 1,000 | run 10, bench workload |
| pair throughput | eight tests a cycle at 8 units (7,600); 95% of twelve at 12 (11,400) | 11,749 | run 10, bench workload |
| function | bit-exact against the reference model | 12 bench runs pass on RTL, synthesized and routed netlists | run 10, bench and gatesim |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 28 of 30 and 20 of 20 | run 10, coverage and mutants |
| DRC and LVS | no error beyond a stock block's | DRC 0 markers beyond the stock classes, on 72 of 360 windows; LVS clean | run 10, sign-off drc and lvs |
| equivalence | routed netlist equal to the RTL | proved | run 10, sign-off equiv and rtl |

Power on the workload is 80.2 mW at TT, of which 56.3 mW is the memories'
assumed figure, so power and drop are estimates. The SRAM views are typical
only and derated by 10%, so paths through the memories are estimates too.

## Known weaknesses

- Two mutants survive (28 of 30 caught): the reset term in the clock gate of
  register-file entry 10, whose flops have no reset and are always written
  before they are read, and a lost reset on the first flop of the ring-reset
  synchronizer on `clk`. Without it a ring reset no longer reaches the core
  half of the snapshot handshake, which then finishes its four-phase cycle on
  its own a few cycles later. No test at the ports has shown either.
- Sign-off runs the DRC deck on 72 of the die's 360 windows, so the windows it
  did not draw are unchecked. Runs 06 and 09 each found one V0.M1.AUX.3 marker
  at a cell pin that the router's own check did not report.
- The bench's edge monitor covers `atom_ready`, `pair_valid` and `ring_out`.
  The other outputs come straight from flops and are not monitored. On the
  core side the bench does not require `atom_ready` or `pair_valid` to stay
  high through the second edge after `rst_n` falls.
- The locked pair-test goal of 7,600 is for eight match units; the project
  holds 11,400 for twelve (see `signoff/pending`).
- Timing, power and drop through the memories rest on typical-only views,
  derated by 10%, and on assumed macro powers.
- The whole flow's time depends on the routing: on an outline 0.6 um larger
  (run 07) it took 71 minutes instead of ten.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make test

It took 9 minutes 25 seconds on a clean clone of commit 2d6b1ef (5 passed).

It runs the bench, coverage and mutant checks of the sign-off command, the flow
through global placement with its constraint, macro and supply checks, the
early sign-off on the placed design, the equivalence proof of the placed
netlist against the RTL, and the floorplan and scan check. `make signoff`
rebuilds every stage to GDS and the hand-off views, runs the whole sign-off and
then the project's own checks (`check-layout`, `check-targets`, `scan-shift`,
`reset-x`). Each stage keeps its database under `build/posadas_clb/` and is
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
| `tests/` | four-state reset run, scan shift simulation, layout-check input |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement and scan, clock tree, routing, ECO, fix, final and view scripts |
| `scripts/` | the project's own layout and target checks |
| `tools/` | the tool-specific make include and scripts |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and sign-off excerpts |
