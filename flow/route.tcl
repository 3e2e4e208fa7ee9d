# Global and detailed routing

source [file join [file dirname [info script]] settings.tcl]
load_stage cts {SS FF}
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $sdc_func

# Global route
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $results/congestion.rpt -verbose

# Repair on global-route wires
# The tree's real wires move clock arrivals by tens of picoseconds from the
# placement estimate, which opens hold at the bus and ring inputs.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc_shift
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc_func
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Antennas
# The kit's technology LEF has no antenna rules and no diode cell, so this
# only confirms that nothing is reported.
check_antennas -report_file $results/antenna.rpt

# Detailed route
# A few markers can stay where the count memory's pins and the bank channels
# crowd, so the nets named in the report get another pass.
route_in_detail $results/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
save_stage route
