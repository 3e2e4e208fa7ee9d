# Timing and limit repair on the routed design, on extracted wires

source [file join [file dirname [info script]] settings.tcl]
load_stage route {SS FF}
set block [ord::get_db_block]
set ::clock_tree_built 1

proc read_extraction {sdc spef} {
  read_sdc $sdc
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getAvgXY]
  }]]
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Extraction
# A short or an open left by the router stops the extraction, and with it
# the stage.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco_in.spef

# What is left to repair
# Setup is judged in the functional mode only, hold in both modes.
set setup_slack {}
set hold_slack {}
set limit_count 0
foreach mode {func shift} {
  read_extraction [set sdc_$mode] $results/eco_in.spef
  if {$mode eq "func"} { set setup_slack [sta::worst_slack -max] }
  lappend hold_slack [sta::worst_slack -min]
  incr limit_count [limit_violations]
}
set hold_slack [tcl::mathfunc::min {*}$hold_slack]
puts [format "eco: before, setup %.2f ps, hold %.2f ps, %d slew and capacitance violations" \
  $setup_slack $hold_slack $limit_count]

if {$setup_slack >= $setup_margin && $hold_slack >= $eco_hold_margin && $limit_count == 0} {
  puts "eco: nothing to repair"
  save_stage eco
  exit
}

# Cells and connections before the repair
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set before [$net getName] [net_pins $net]
}

# Repair
# The router's guides follow the netlist through the incremental global
# route, so only the nets that change are routed again.
global_route -start_incremental
read_extraction $sdc_func $results/eco_in.spef
# A functional ECO repairs hold only at ends that miss the margin, so that
# the start layout's near-critical ends are left as they are. Otherwise the
# repair buffers thousands of unchanged scan paths that already meet it. Its
# repairs move and place again no cell either, since a start cell must stay
# in place.
set setup_options {}
set hold_options {}
set held {}
if {[info exists ::env(FUNCTIONAL_ECO)]} {
  set setup_options {-skip_cell_moves -skip_placing_again}
  set hold_options {-hold_missed_only -skip_cell_moves -skip_placing_again}
  # Sizing a new cell up shifts its dont-touch neighbours unless they are locked.
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
if {$eco_hold_missed_only && "-hold_missed_only" ni $hold_options} {
  lappend hold_options -hold_missed_only
}
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
read_extraction $sdc_shift $results/eco_in.spef
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
read_sdc $sdc_func
global_connect

# Only new and resized cells move when the placement is legalized again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst [concat $locked $held] {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of changed nets
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
}
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
puts "eco: $touched nets to route again"

# Detailed route
# A routed block can stop the router on a pin without an access point
# (DRT-1231), on nets that were not touched. Every signal wire is then taken
# up and the whole block routed from the guides, which takes about a minute.
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
if {[catch {route_in_detail $results/eco_drc.rpt {*}$route_args} message]} {
  puts "eco: detailed route stopped ($message), routing every signal net again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  route_in_detail $results/eco_drc.rpt {*}$route_args
}
save_stage eco

# Result
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco_out.spef
set hold_slack {}
set limit_count 0
foreach mode {func shift} {
  read_extraction [set sdc_$mode] $results/eco_out.spef
  if {$mode eq "func"} { set setup_slack [sta::worst_slack -max] }
  lappend hold_slack [sta::worst_slack -min]
  incr limit_count [limit_violations]
}
puts [format "eco: after, setup %.2f ps, hold %.2f ps, %d slew and capacitance violations" \
  $setup_slack [tcl::mathfunc::min {*}$hold_slack] $limit_count]
