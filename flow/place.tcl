# Global placement, scan chains, repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
load_stage floorplan

# Global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right

# Spare cells
# Placed here, their scan flops join the chains below.
if {$spares_at_placement} {
  source [file join [file dirname [info script]] spares.tcl]
}

# Scan chains
source [file join [file dirname [info script]] scan.tcl]

# Port buffers
# Every switching port gets a cell of its own next to the pin, so that the
# port's load and the timing outside do not depend on the logic behind it.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_connect

# Placed design for the CI checks
# Global placement leaves cells off their sites, some a site outside the
# register file's fence, so the CI copy is legalized before it is saved and
# checked. The full flow goes on from the global placement itself.
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "gpl"} {
  detailed_placement
  check_placement -verbose
  save_stage 3_gpl
  exit
}

# Electrical repair
# A fanout limit gives scan_en and the other wide nets a buffer tree. Both
# modes hold scan_en constant, and repair passes over a constant net, so its
# case analysis is taken off for this step. Sign-off still checks its slew.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $sdc_func
global_connect

# Reset at the pins
if {[llength $port_reset_branch] > 0} {
  source [file join [file dirname [info script]] reset_branch.tcl]
}

# Legal placement and setup repair at SS
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "place: scan_en drives [llength [get_pins -quiet -of_objects [get_nets scan_en] -filter {direction == input}]] pins"
save_stage place
