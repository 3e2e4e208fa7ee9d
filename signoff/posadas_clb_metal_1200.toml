include = "signoff/posadas_clb_1200.limits.toml"
design = "build/metal/design_1200.json"

[files]
synth = "build/posadas_clb_metal_1200/synth/posadas_clb.v"
def = "build/metal_1200/pnr/final.def"
gds = "build/metal_1200/pnr/final.gds"

# Metal-only change on release 1.3's layout
[frozen]
start = "build/posadas_clb_1200/pnr/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "STATUS[5] and the ID revision are wired from spare cells placed in release 1.3, so only metal may change"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/posadas_clb_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/posadas_clb_1200_shift.sdc"]

# Ports: drivers and loads, and the budgets of the scan shift mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Committed views, compared with each new build
# The grade keeps release 1.2's outline, pins and grid, so its abstract must
# equal release 1.2's. Its timing models are its own.
[[rebuilt]]
committed = "views/posadas_clb.lef"
built = "build/metal_1200/views/posadas_clb.lef"

[[rebuilt]]
committed = "views/metal/1200/posadas_clb_SS.lib"
built = "build/metal_1200/views/posadas_clb_SS.lib"

[[rebuilt]]
committed = "views/metal/1200/posadas_clb_FF.lib"
built = "build/metal_1200/views/posadas_clb_FF.lib"

# Memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.apply_ack", "u_ring.apply_request", "u_ring.snapshot_ack", "u_ring.snapshot_request"]
reason = "request and acknowledge of the apply and snapshot handshakes, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.meta"]
stages = 3
reason = "the core reset clears only the first flop of a three-flop synchronizer on clk, so the synchronized reset changes only at clk edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring.meta", "u_rst_ring_core.meta"]
stages = 3
reason = "the ring reset clears only the first flop of three-flop synchronizers, one on ring_clk and one on clk for the core half of the snapshot handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot", "u_ring.snapshot_signature", "spare_c50_dff"]
to = ["u_ring.status_copy", "u_ring.status_copy_signature", "spare_c51_dff"]
reason = "the snapshot registers, the idle bit's spare flop among them, hold still while the snapshot request is up, and the status copies load only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.apply_transfer"]
to = ["u_ring.pending"]
reason = "the transfer register holds still while the apply request is up, and the pending register loads only on the synchronized request"

# Coverage
[[coverage.exclude]]
module = "posadas_count"
text = ["default: begin"]
reason = "phase holds one of the nine codes of phase_t from reset on, and no input leads to an unused code"

[power]
workload = "test=workload"

# Goals of the project's own
# The specification gives the block 1% of each rail and the chip 2%.
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# The metal ECO gives away at most 5 ps of the start's setup at SS (+55.2 ps)
# and keeps hold at FF; logic power stays within 0.1 mW of the start's 27.16 mW.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0502

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 27.26
