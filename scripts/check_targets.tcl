# Targets that sign-off does not measure, held against the final layout
#   DEF=build/posadas_clb/pnr/final.def SPEF=build/posadas_clb/pnr/final.spef \
#   FLOORPLAN_DEF=build/posadas_clb/pnr/floorplan.def NETLIST=build/posadas_clb/synth/posadas_clb.v \
#   SDC_FUNC=constraints/posadas_clb_func.sdc openroad -exit -no_init scripts/check_targets.tcl

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

set failures 0
proc result {ok item detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

foreach name {DEF SPEF FLOORPLAN_DEF NETLIST SDC_FUNC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    result 0 inputs "$name is not set or its file is missing"
    exit 1
  }
}

# Bounds
set slvt_share_limit 0.35
set freeze_utilization 0.4605
set utilization_band {0.44 0.48}
set outline_tolerance 0.01
set top_signal_layer M7

# Register skew is bounded by register_skew_limit of the layout settings.
# The memories may take their edge up to 50 ps from the registers' mean, the
# hold that their inputs need. The ring clock has a period of 10 ns and takes
# the same bounds.
set macro_offset_limit 50.0

suppress_message STA 1212
suppress_message ORD 2011

# Clock figures, one corner a session
# Several corners in one session give every pin the worst arrival over all
# of them, so each corner is read by a session of its own, started below.
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  read_libraries [list $corner]
  read_def $::env(DEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  read_spef $::env(SPEF)
  set block [ord::get_db_block]

  set macro_pins {}
  foreach inst [$block getInsts] {
    if {![is_block $inst]} { continue }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
        lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }

  foreach clock {clk ring_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[lsearch -exact $macro_pins $pin] >= 0} { continue }
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set count [llength $arrivals]
    if {$count == 0} {
      result 0 clock_$clock/$corner "no register clock pins found"
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set skew [expr {$high - $low}]
    result [expr {$skew <= $register_skew_limit}] registers_$clock/$corner \
      [format "insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps over %d registers (at most %.0f)" \
        $low $high $mean $skew $count $register_skew_limit]

    set offsets {}
    set worst 0.0
    foreach pin $macro_pins {
      if {[lsearch -exact [lmap each [get_property $pin clocks] {get_name $each}] $clock] < 0} { continue }
      set arrival [get_property $pin arrival_max_rise]
      set offset [expr {$arrival - $mean}]
      if {abs($offset) > abs($worst)} { set worst $offset }
      lappend offsets [format "%s %.1f" [get_full_name $pin] $arrival]
    }
    if {[llength $offsets] > 0} {
      result [expr {abs($worst) <= $macro_offset_limit}] macros_$clock/$corner \
        [format "%d memory clock pins, insertion %s ps, worst %+.1f ps from the registers' mean (at most %.0f)" \
          [llength $offsets] [join [lmap entry $offsets {lindex $entry 1}] {, }] $worst $macro_offset_limit]
    }
  }
  exit [expr {$failures > 0}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Threshold voltages
# Fill and taps carry no logic and are left out of the count.
set counts [dict create LVT 0 SLVT 0 other 0]
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_block $inst] || [string match FILLER* $master] || [string match TAPCELL* $master]} { continue }
  if {[string match *_ASAP7_75t_L $master]} {
    dict incr counts LVT
  } elseif {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts SLVT
  } else {
    dict incr counts other
    dict set others $master 1
  }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
set slvt_share [expr {$cells ? double([dict get $counts SLVT]) / $cells : 1.0}]
result [expr {$cells > 0 && $slvt_share <= $slvt_share_limit}] slvt_share \
  [format "%.1f%% SLVT of %d cells (at most %.0f%%)" [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_share_limit}]]
result [expr {[dict get $counts other] == 0}] vt_flavors \
  [format "%d LVT, %d SLVT, %d of other flavors%s" [dict get $counts LVT] [dict get $counts SLVT] \
    [dict get $counts other] [expr {[dict size $others] ? " ([join [lrange [dict keys $others] 0 4] {, }])" : ""}]]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
result [expr {abs($ratio / $aspect_ratio - 1) <= $outline_tolerance}] outline \
  [format "die %.3f x %.3f um, %.3f:1 (%.1f:1 within %.0f%%)" $die_width $die_height $ratio $aspect_ratio \
    [expr {100 * $outline_tolerance}]]

# Starting utilization
# The outline was sized at RTL freeze for 46% (46.05% with 51,030 logic cells)
# and stays. RTL changes after the freeze move the starting utilization, which
# must then stay in the floorplan's band on the frozen die. The sum is the
# floorplan's own, synthesized cells and memories over the core.
set floorplan_file [open $::env(FLOORPLAN_DEF)]
set floorplan_die ""
set floorplan_units 0
while {[gets $floorplan_file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> floorplan_units
  if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
    set floorplan_die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $floorplan_file
set same_die 0
if {$floorplan_die ne "" && $floorplan_units > 0} {
  lassign $floorplan_die x0 y0 x1 y1
  set same_die [expr {abs(($x1 - $x0) / double($floorplan_units) - $die_width) < 0.001
    && abs(($y1 - $y0) / double($floorplan_units) - $die_height) < 0.001}]
}

set netlist_file [open $::env(NETLIST)]
set cell_area 0.0
set macro_area 0.0
set synthesized_gates 0
while {[gets $netlist_file line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master_name]} { continue }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { continue }
  if {[string match ICG* $master_name]} { incr synthesized_gates }
  if {[string match BLOCK* [$master getType]]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
close $netlist_file
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $frozen_die frozen_width frozen_height
set frozen [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}]
lassign $utilization_band low high
result [expr {$same_die && $frozen && $cell_area > 0 && $utilization >= $low && $utilization <= $high}] \
  utilization [format "%.2f%% at the floorplan (synthesized cells %.0f um2, memories %.0f um2, core %.0f um2), on the die frozen at %.2f%%%s%s" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $freeze_utilization}] \
    [expr {$same_die ? "" : ", but the floorplan's die differs from the final one"}] \
    [expr {$frozen ? "" : ", but the die is not the frozen outline"}]]

# Scan flops
# Only the reset synchronizers keep plain flops, since their asynchronous
# clear has no scan twin in the kit. Spare flops are plain too, but only while
# their clock is still tied off: one that a later change wires up must be a
# scan flop in a chain, or sit behind a scan mux (an AO22 selecting on scan_en
# and on its inverse) when the spare is a plain flop.
proc scan_enable_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "SE"} { return 1 }
  }
  return 0
}
proc scan_muxed {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set mux [$iterm getInst]
    if {![string match AO22* [[$mux getMaster] getName]]} { return 0 }
    set select [[$mux findITerm A1] getNet]
    set inverse [[$mux findITerm B1] getNet]
    set link [[$mux findITerm A2] getNet]
    if {$select eq "NULL" || $inverse eq "NULL" || $link eq "NULL"} { return 0 }
    # The scan input must come from a chain link, not from a tie.
    foreach driver [$link getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { return 0 }
    }
    if {[string match spare_*_low [$link getName]]} { return 0 }
    foreach driver [$inverse getITerms] {
      if {[$driver isOutputSignal] && [string match INV* [[[$driver getInst] getMaster] getName]]
          && [scan_enable_net $select] && [scan_enable_net [[[$driver getInst] findITerm A] getNet]]} {
        return 1
      }
    }
  }
  return 0
}
proc tied_off {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set scan_flops 0
set kept_flops 0
set spare_flops 0
set muxed_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    if {[string match $scan_exclude_pattern [$inst getName]]} {
      incr kept_flops
    } elseif {[string match spare_* [$inst getName]] && [tied_off $inst]} {
      incr spare_flops
    } elseif {[string match spare_* [$inst getName]] && [scan_muxed $inst]} {
      incr muxed_flops
    } else {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
result [expr {$scan_flops > 0 && [llength $plain] == 0}] scan_flops \
  [format "%d scan flops, %d plain flops in reset synchronizers, %d tied-off spares, %d spares behind a scan mux, %d elsewhere%s" \
    $scan_flops $kept_flops $spare_flops $muxed_flops \
    [llength $plain] [expr {[llength $plain] ? ": [join [lrange $plain 0 2] {, }]" : ""}]]

# Clock gates
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}
result [expr {$gates > 0 && $gates >= $synthesized_gates}] clock_gates \
  "$gates clock gates in the layout, $synthesized_gates in the synthesized netlist"

# Routing layers
# Layers are read from the DEF's NETS section. A segment with two points is a
# wire, and a via or a patch only reaches its layers, so pin access on M1
# shows apart from the wires. A via stack to M8 counts even without a wire
# there.
set top_level [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]
set def_file [open $::env(DEF)]
set in_nets 0
set layers [dict create]
set wire_layers [dict create]
set vias [dict create]
while {[gets $def_file line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS \d+} $line]} { set in_nets 1 }
    continue
  }
  if {[regexp {^END NETS} $line]} { break }
  foreach {match layer rest} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)([^N]*)} $line] {
    dict set layers $layer 1
    if {[regexp {\([^)]*\)\s*\([^)]*\)} $rest]} { dict set wire_layers $layer 1 }
  }
  foreach {match via} [regexp -all -inline {\)\s+([A-Za-z_][^\s()]*)} $line] {
    if {$via ni {NEW RECT VIRTUAL MASK}} { dict set vias $via 1 }
  }
}
close $def_file
foreach via [dict keys $vias] {
  set found [$block findVia $via]
  if {$found eq "NULL"} { set found [[$db getTech] findVia $via] }
  if {$found eq "NULL"} {
    dict set layers "unknown via $via" 1
    continue
  }
  dict set layers [[$found getTopLayer] getName] 1
  dict set layers [[$found getBottomLayer] getName] 1
}
set above {}
set used {}
set wired {}
set reached {}
foreach layer [lsort [dict keys $layers]] {
  set tech_layer [[$db getTech] findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
    if {$tech_layer eq "NULL"} { lappend above $layer }
    continue
  }
  lappend used $layer
  if {[dict exists $wire_layers $layer]} { lappend wired $layer } else { lappend reached $layer }
  if {[$tech_layer getRoutingLevel] > $top_level} { lappend above $layer }
}
result [expr {$in_nets && [llength $used] > 0 && [llength $above] == 0}] signal_layers \
  "signal wires on [join $wired { }], vias and pin-access shapes only on [expr {[llength $reached] ? [join $reached { }] : "none"}][expr {[llength $above] ? ", above $top_signal_layer: [join $above { }]" : ""}]"

# Clock skew and insertion delay, at SS and FF
set openroad [info nameofexecutable]
foreach corner {SS FF} {
  set crashed [catch {exec env CLOCK_CORNER=$corner $openroad -no_init -no_splash -exit [info script] 2>@1} output]
  set lines [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL) }]
  foreach line $lines {
    puts $line
    if {[string match FAIL* $line]} { incr failures }
  }
  if {[llength [lsearch -all -regexp $lines {^\S+ +registers_}]] != 2} {
    result 0 clocks/$corner "the timing session gave no figures for both clocks"
  } elseif {$crashed && [llength [lsearch -all $lines FAIL*]] == 0} {
    result 0 clocks/$corner "the timing session ended with an error"
  }
}

puts "$failures failed"
exit [expr {$failures > 0}]
