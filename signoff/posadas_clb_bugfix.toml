include = "signoff/posadas_clb.limits.toml"
design = "build/bugfix/design.json"

# Layout under judgment; closure runs judge an earlier stage with -D stage=route, or a trial build folder.
[vars]
stage = "final"
build = "build/posadas_clb_bugfix"

[files]
synth = "$build/synth/posadas_clb.v"
def = "$build/pnr/$stage.def"
gds = "$build/pnr/final.gds"

# Same place on the die as releases 1.2 to 1.4: outline and pins held to release 1.2's final layout
[frozen]
start = "build/eco/pnr/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.5 is a new layout of the mended sources, so placement and the clock tree are its own"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/posadas_clb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/posadas_clb_shift.sdc"]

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
# The outline, pins and grid are release 1.2's, so the abstract must equal
# release 1.2's. The timing models are this layout's own.
[[rebuilt]]
committed = "views/posadas_clb.lef"
built = "build/posadas_clb_bugfix/views/posadas_clb.lef"

[[rebuilt]]
committed = "views/bugfix/posadas_clb_SS.lib"
built = "build/posadas_clb_bugfix/views/posadas_clb_SS.lib"

[[rebuilt]]
committed = "views/bugfix/posadas_clb_FF.lib"
built = "build/posadas_clb_bugfix/views/posadas_clb_FF.lib"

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
from = ["u_ring.snapshot", "u_ring.snapshot_signature", "u_ring.snapshot_idle"]
to = ["u_ring.status_copy", "u_ring.status_copy_signature", "u_ring.status_copy_idle"]
reason = "the snapshot registers hold still while the snapshot request is up, and the status copies load only on the synchronized acknowledge"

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

# Logic power on the workload stays within 5% of release 1.4's 21.90 mW at the
# same period: 21.90 x 1.05 = 23.0 mW.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 23.0
