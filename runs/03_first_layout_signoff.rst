First layout and the first whole sign-off run
=============================================

The first layout (``make final``, eight threads, commit bedd7de, netlist of run
01) went from the floorplan to GDS in 3 minutes 55 seconds. The whole
``signoff run signoff/posadas_clb.toml`` on it took 32 minutes and ended
SIGNOFF FAIL: 17 checks passed and 12 failed.

.. list-table:: Layout figures, from sign-off
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 220.97 x 138.24 um, 216.65 x 133.92 um
   * - utilization after routing (cells, taps, macros)
     - 52.5% (46% at the floorplan)
   * - placed cells, cell area
     - 61,713, 9,204 um2
   * - setup slack, func SS / TT / FF
     - +41.5 / +245.8 / +292.9 ps
   * - hold slack, func SS / TT / FF
     - +17.0 / +11.5 / +7.1 ps
   * - clock latency, skew, port skew
     - 256 ps, 39 ps, 25 ps
   * - router violations, DRC markers
     - 0, 2

What failed, and why:

- bench, gatesim, coverage, power, ir: the stuck apply of run 02. Every other
  bench run passed on the synthesized and the routed netlist from three random
  starts and from all ones.
- mutants: the bench fails on the RTL as the mutant tool reads it, before any
  mutant is drawn (``frame 0: 4446 pairs expected, 4446 differ``). The clock
  gates are the likely cause: read without delays, the gated clock races the
  data launched on the same edge.
- crossings: no ``[[crossing]]`` entries yet. The 202 crossings are the two
  handshakes' synchronizers, the reset synchronizers and the two held words;
  they are now listed.
- electrical port_buffers: 45 input ports meet logic with no buffer.
- clocks slew at TT: 82.8 ps at ``u_range.g_cell[27].stored[7]`` against 60 ps,
  31 of 13,115 clock pins over.
- drc: two markers of ``V0.M1.AUX.3`` at (44.04, 24.98) and (86.59, 18.77).
- goals and record: the throughput figures were not produced, because the
  workload failed, and runs/signoff.csv did not exist yet.

Timing passed in both modes at all three corners. The flow's own last report
read hold -36 ps where sign-off read +7 ps at FF, so the flow's report is being
brought to sign-off's corner setup.
