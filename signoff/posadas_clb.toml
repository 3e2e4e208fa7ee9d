include = "signoff/posadas_clb.limits.toml"
design = "design.json"

[files]
synth = "build/posadas_clb/synth/posadas_clb.v"
def = "build/posadas_clb/pnr/final.def"
gds = "build/posadas_clb/pnr/final.gds"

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

[power]
workload = "test=workload"
