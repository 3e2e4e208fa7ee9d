include = "signoff/posadas_clb.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/posadas_clb_eco/synth/posadas_clb.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# The ECO against release 1.1's final layout
[frozen]
start = "build/posadas_clb/pnr/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  # new registers of the pass signature and STATUS[4], and their clock leaf buffers
  "u_count.count_signature*", "u_count.scatter_signature*", "u_count.crc_*", "u_count.middle_*",
  "u_count.upper_term*", "u_count.high_*", "u_count.signature_bad*", "u_count.stat_signature*",
  "u_ring.signature_mismatch*", "u_ring.snapshot_signature*", "u_ring.status_copy_signature*", "eco_clock_leaf_*",
  # spare flops, clock tied low, counted as new sinks
  "spare_*_dff",
  # cells of the old cones of changed registers, left without a load and swept
  "u_count._3178_", "u_ring._3073_", "u_ring._3094_", "u_ring._3099_", "u_count._3176_",
  "u_count._3177_", "u_ring._3066_", "u_ring._3072_", "u_ring._3093_", "u_ring._3098_",
  "u_count._3105_", "u_ring._3071_", "u_ring._3089_", "u_ring._3091_", "u_ring._3092_",
  "u_ring._3095_", "u_ring._3097_", "remap6136", "u_count._3101_", "u_count._3103_",
  "u_count._3104_", "u_ring._3069_", "u_ring._3090_", "u_ring._3096_", "remap6135",
  "u_count._3096_", "u_count._3097_", "u_count._3098_", "u_count._3099_", "u_count._3100_",
  "u_count._3102_", "u_count._3137_", "u_count._3153_", "u_count._3173_", "remap6095",
  "u_count._1913_", "u_count._3092_", "u_count._3093_", "u_count._3094_", "u_count._3095_",
  "u_count._3119_", "u_count._3136_", "u_count._3152_", "u_count._3169_", "u_count._1912_",
  "u_count._3107_", "u_count._3109_", "u_count._3111_", "u_count._3117_", "u_count._3118_",
  "u_count._3135_", "u_count._3138_", "u_count._3151_", "u_count._3167_", "u_count._3168_",
  "u_count._1911_", "u_count._2348_", "u_count._2357_", "u_count._3106_", "u_count._3108_",
  "u_count._3110_", "u_count._3112_", "u_count._3113_", "u_count._3114_", "u_count._3115_",
  "u_count._3116_", "u_count._3120_", "u_count._3134_", "u_count._3139_", "u_count._3150_",
  "u_count._3166_", "rebuffer1098", "rebuffer1121", "u_count._1887_", "u_count._1910_",
  "u_count._2356_", "u_count._3133_", "u_count._3140_", "u_count._3149_", "u_count._3154_",
  "u_count._3165_", "rebuffer1116", "rebuffer1131", "rebuffer1137", "u_count._1891_",
  "u_count._1909_", "u_count._2340_", "u_count._2388_", "u_count._3131_", "u_count._3132_",
  "u_count._3141_", "u_count._3148_", "u_count._3155_", "u_count._3164_", "rebuffer1088",
  "u_count._1894_", "u_count._1908_", "u_count._3121_", "u_count._3130_", "u_count._3142_",
  "u_count._3147_", "u_count._3156_", "u_count._3163_", "u_count._1897_", "u_count._1907_",
  "u_count._3122_", "u_count._3129_", "u_count._3143_", "u_count._3146_", "u_count._3157_",
  "u_count._3162_", "u_count._1900_", "u_count._1906_", "u_count._2263_", "u_count._3127_",
  "u_count._3128_", "u_count._3144_", "u_count._3145_", "u_count._3158_", "u_count._3161_",
  "u_count._1903_", "u_count._1905_", "u_count._3123_", "u_count._3126_", "u_count._3159_",
  "u_count._3160_", "u_count._1901_", "u_count._2893_", "u_count._3124_", "u_count._3125_",
]
reason = "the new registers and their leaf buffers join the clock tree as new sinks and cells, the spare flops count as sinks with their clock tied low, and the gates of the old cones of changed registers are swept once nothing reads them"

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
[[rebuilt]]
committed = "views/posadas_clb.lef"
built = "build/eco/views/posadas_clb.lef"

[[rebuilt]]
committed = "views/posadas_clb_SS.lib"
built = "build/eco/views/posadas_clb_SS.lib"

[[rebuilt]]
committed = "views/posadas_clb_FF.lib"
built = "build/eco/views/posadas_clb_FF.lib"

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
from = ["u_ring.snapshot", "u_ring.snapshot_signature"]
to = ["u_ring.status_copy", "u_ring.status_copy_signature"]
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

# The ECO gives away no margin of release 1.1: setup at SS and hold at FF.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.085

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# Logic power on the workload is recorded here. The ECO was to stay within
# 0.5 mW of release 1.1's 21.3 mW or give the reason from the power report;
# it adds 0.60 mW, and run 22's record gives the reason by part.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
