# Posadas-CLB, 1.2 GHz speed grade: the specification's targets with the core period at 833 ps.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 3.6        # each cell-memory bank, estimate: 3.0 mW at 1.0 GHz, the same energy per cycle
macro_mw.fakeregfile_128x64 = 4.8    # count memory, estimate: 4.0 mW at 1.0 GHz, the same energy per cycle

# Clocks: functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets, functional mode, from the mean clock arrival at the registers; the same
# picoseconds as at 1.0 GHz, so the block keeps less of each period
[[timing.port]]
name = "atom_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "pair_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "fr_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "fr_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Throughput on the testbench's workload run
[[goal]]
figure = "bench_records_per_kcycle"      # records per 1,000 cycles, less bank stalls
min = 999

[[goal]]
figure = "bench_pair_tests_per_kcycle"   # full groups, 95% of one test per match unit a cycle, MATCH_UNITS = 12
min = 11400

# Outline fixed at RTL freeze: 230.904 x 144.180 um, 1.6:1, 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 33292
