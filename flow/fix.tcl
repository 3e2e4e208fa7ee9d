# Cells spread around the router's last markers, on the repaired database

source [file join [file dirname [info script]] settings.tcl]
load_stage eco {SS FF}
set block [ord::get_db_block]
set ::clock_tree_built 1

proc read_markers {report} {
  set markers {}
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} \
                 $line -> x0 y0 x1 y1]} {
      lappend markers [list $x0 $y0 $x1 $y1 $nets]
    }
  }
  close $file
  return $markers
}

# Markers left by the last detailed route
# The ECO stage routes only when it repairs something, so its log says which
# report belongs to the wires in its database.
set log [open $results/eco.log]
set eco_text [read $log]
close $log
if {[string match "*eco: nothing to repair*" $eco_text]} {
  set report $results/route_drc.rpt
} else {
  set report $results/eco_drc.rpt
}
set markers [read_markers $report]
puts "fix: [llength $markers] markers in [file tail $report]"

# Spread and route again
# The router's last markers sit where hold buffers have packed the cells
# around a group of flops to 80 or 90%, and their pins then need more tracks
# than the window has. Every cell near a marker gets padding on each side
# and is legalized again, with the rest of the block locked, so the group
# opens into the space around it. Markers that are left after routing get a
# wider reach and more padding in the next pass.
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
set passes {{1.5 1} {2.5 2} {3.5 2}}
foreach pass $passes {
  if {[llength $markers] == 0} { break }
  lassign $pass reach padding

  set spread [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [is_block $inst]} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach marker $markers {
      lassign $marker x0 y0 x1 y1
      if {$x > [micron [expr {$x0 - $reach}]] && $x < [micron [expr {$x1 + $reach}]] &&
          $y > [micron [expr {$y0 - $reach}]] && $y < [micron [expr {$y1 + $reach}]]} {
        dict set spread [$inst getName] [list $inst [$box xMin] [$box yMin]]
        break
      }
    }
  }

  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spread [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padded [lmap {name entry} $spread {lindex $entry 0}]
  set_placement_padding -instances $padded -left $padding -right $padding
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set moves 0
  set moved_nets [dict create]
  dict for {name entry} $spread {
    lassign $entry inst x y
    set box [$inst getBBox]
    if {[$box xMin] == $x && [$box yMin] == $y} { continue }
    incr moves
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set moved_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $moved_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $results/fix_congestion.rpt
  puts "fix: [llength $markers] markers, [dict size $spread] cells within $reach um,\
    $moves moved with $padding sites of padding, [dict size $moved_nets] nets to route again"

  route_in_detail $results/fix_drc.rpt {*}$route_args
  set markers [read_markers $results/fix_drc.rpt]
}
puts "fix: [llength $markers] markers left"

# Slew on the scan_en tree
# Both modes hold scan_en constant, so the repairs before this one pass over
# its tree, and spreading can leave one of its nets too long. Sign-off checks
# its slew, so the tree is repaired here on extracted wires with the case
# analysis off.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getAvgXY]
  }]]
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/fix_in.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results/fix_in.spef
}
unset_case_analysis [get_ports scan_en]
set slew_count [sta::max_slew_violation_count]
puts "fix: $slew_count slew violations with scan_en free"
if {$slew_count > 0} {
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [[$inst getMaster] getName]
  }
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set before [$net getName] [net_pins $net]
  }

  global_route -start_incremental
  repair_design
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name] &&
        [dict get $before_cells $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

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
  global_route -end_incremental -congestion_report_file $results/fix_congestion.rpt
  puts "fix: $touched nets to route again after the slew repair"
  route_in_detail $results/fix_drc.rpt {*}$route_args
  puts "fix: [llength [read_markers $results/fix_drc.rpt]] markers left after the slew repair"
}
read_sdc $sdc_func
save_stage fix
