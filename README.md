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

**Status: not signed off.** The last whole sign-off run (run 06 in [runs/](runs/runs.rst), commit 89c47cd) passed 27 checks and failed one: a single DRC marker of rule V0.M1.AUX.3 at a cell pin. That item and one miss of the project's own checks stand in [signoff/pending](signoff/pending). The RTL is frozen at `MATCH_UNITS` 12.

## Targets and measured results

Measured figures are from run 06 (commit 89c47cd), the whole sign-off run and
the project's checks on its layout, unless the row names another run.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +88.8 ps (func SS) | run 06, sign-off slack |
| hold | met at FF, 10 ps uncertainty | +7.3 ps (func and shift, FF) | run 06, sign-off slack |
| ring clock | 100 MHz, asynchronous, 300 ps setup uncertainty | met in both modes; crossings bounded by one core period | run 06, sign-off slack and crossings |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +521.7 ps | run 06, sign-off slack |
| scan and clock gating | full scan, gating throughout | 17,211 scan flops in 30 chains (29 on clk of 583 to 584, 1 on ring_clk of 287); 343 clock gates; shift simulation through every chain passes | run 06, check-targets and scan-shift |
| port budgets | atom 450 ps, pair 500 ps, bus 400 ps in and out, ring 4.0 ns | held by the SDC; port-register skew 14.4 ps | run 06, sign-off sdc and clocks |
| outline | rectangle 1.6:1 at 46% starting utilization | die 230.904 x 144.180 um (1.601:1), 46.05% | run 06, check-targets |
| edges | bus west and east, atom and ring north, pairs south | as specified | run 06, check-layout |
| layers | signals M1 to M7, power on M8 and M9 | signal wires on M1 to M7 only | run 06, sign-off routing and check-targets |
| Vt mix | SLVT at most 35% of cells | 0.9% SLVT, the rest LVT | run 06, check-targets |
| static IR drop | at most 3% per rail (3 mW a bank, 4 mW the count memory) | 2.33% (16.3 mV), estimate | run 06, sign-off ir |
| size | about 50,000 cells, nine SRAM macros | 51,030 logic cells, 70,871 placed cells | run 06, sign-off size and placement |
| input throughput | one record a cycle, less bank stalls (at least 999 per kcycle) | 1,000 | run 06, bench workload |
| pair throughput | eight tests a cycle at 8 units (7,600); 95% of twelve at 12 (11,400) | 11,749 | run 06, bench workload |
| function | bit-exact against the reference model | 12 bench runs pass on RTL, synthesized and routed netlists | run 06, bench and gatesim |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 28 of 30 and 20 of 20 | run 06, coverage and mutants |
| DRC and LVS | no error beyond a stock block's | LVS clean; DRC 1 marker (V0.M1.AUX.3), open | run 06, sign-off drc and lvs |
| equivalence | routed netlist equal to the RTL | proved | run 06, sign-off equiv and rtl |

Power on the workload is 80.3 mW at TT, of which 56.3 mW is the memories'
assumed figure, so power and drop are estimates. The SRAM views are typical
only and derated by 10%, so paths through the memories are estimates too.

## Known weaknesses

- Two mutants survive (28 of 30 caught): the reset term in the clock gate of
  register-file entry 10, whose flops have no reset and are always written
  before they are read, and a lost reset on the first flop of the ring-reset
  synchronizer on `clk`, which only moves the release of the snapshot
  handshake's core half by one cycle while its request is low. No test at the
  ports has shown either.
- The DRC marker and the memory clock arrival in `signoff/pending` are open.
  Sign-off runs the DRC deck on 72 of the die's 360 windows, so windows it did
  not draw are unchecked.
- Timing, power and drop through the memories rest on typical-only views,
  derated by 10%, and on assumed macro powers.
- CI took 27 minutes on a clean clone, against an aim of 20, with another
  sign-off check running beside it.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make test

It runs the bench, coverage and mutant checks of the sign-off command, the flow
through global placement with its constraint, macro and supply checks, the
early sign-off on the placed design, the equivalence proof of the placed
netlist against the RTL, and the floorplan and scan check. `make signoff`
rebuilds every stage to GDS and the hand-off views, runs the whole sign-off and
then the project's own checks (`check-layout`, `check-targets`, `scan-shift`,
`reset-x`). Each stage keeps its database under `build/posadas_clb/` and is
redone only when the content of its inputs changes.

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
| `flow/` | floorplan, power grid, placement and scan, clock tree, routing, ECO, final and view scripts |
| `scripts/` | the project's own layout and target checks |
| `tools/` | the tool-specific make include and scripts |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and sign-off excerpts |
