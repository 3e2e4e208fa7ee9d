# Placed-design check against the floorplan and scan targets
#   DEF=build/posadas_clb/pnr/3_gpl.def NETLIST=build/posadas_clb/synth/posadas_clb.v \
#   SDC_FUNC=constraints/posadas_clb_func.sdc openroad -exit -no_init scripts/check_layout.tcl

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

set failures 0
proc result {ok item detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

foreach name {DEF NETLIST SDC_FUNC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    result 0 inputs "$name is not set or its file is missing"
    exit 1
  }
}

suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [liberty_files SS] $macro_libs] {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]

# Utilization, on the synthesized netlist's area
set netlist_file [open $::env(NETLIST)]
set cell_area 0.0
set macro_area 0.0
while {[gets $netlist_file line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master_name]} { continue }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { continue }
  set area [master_area $master]
  if {[string match BLOCK* [$master getType]]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $netlist_file
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {$utilization >= 0.44 && $utilization <= 0.48 && $cell_area > 0}] utilization \
  [format "%.1f%% (synthesized cells %.0f um2, macros %.0f um2, core %.0f um2), band 44%% to 48%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]

set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
puts [format "     placed utilization %.1f%% (cells, taps and macros of the DEF)" [expr {100 * $placed_area / $core_area}]]

# Outline
set die_ratio [expr {$die_width / $die_height}]
set core_ratio [expr {$core_width / $core_height}]
result [expr {abs($die_ratio - $aspect_ratio) <= 0.016}] outline \
  [format "die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um (%.3f:1)" \
    $die_width $die_height $die_ratio $core_width $core_height $core_ratio]

# Macros
set banks {}
set count_rams {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $bank_master} {
    lappend banks $inst
  } elseif {$name eq $count_ram_master} {
    lappend count_rams $inst
  }
}
result [expr {[llength $banks] == 8 && [llength $count_rams] == 1}] macro_count \
  "[llength $banks] banks, [llength $count_rams] count memory"

set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set orientation_ok 1
set channel_ok 1
set order_ok 1
set details {}
set bank_y0 [um [[[lindex $banks 0] getBBox] yMin]]
set bank_y1 [um [[[lindex $banks 0] getBBox] yMax]]
set index 0
foreach bank $banks {
  regexp {u_bank\\?[\[_](\d+)} [$bank getName] -> bank_index
  if {![info exists bank_index] || $bank_index != $index} { set order_ok 0 }
  unset -nocomplain bank_index
  set orient [$bank getOrient]
  # Pins lie on the master's west edge: MY and R180 turn them east.
  set pins_east [expr {$orient in {MY R180}}]
  if {$pins_east != ($index % 2 == 0)} { set orientation_ok 0 }
  if {[um [[$bank getBBox] yMin]] != $bank_y0} { set orientation_ok 0 }
  if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} { set orientation_ok 0 }
  lappend details $orient
  if {$index % 2 == 1} {
    set left [lindex $banks [expr {$index - 1}]]
    set channel [expr {[um [[$bank getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
    if {abs($channel - $bank_channel) > 0.1} { set channel_ok 0 }
    lappend details [format "|%.2f|" $channel]
  }
  incr index
}
result [expr {$orientation_ok && [llength $banks] == 8}] macro_orientation \
  "face-to-face pairs west to east: [join $details { }]"
result $channel_ok bank_channels [format "pin channels of %.2f um wanted" $bank_channel]
result $order_ok bank_order "u_bank 0 to 7 from west to east"

set row_x0 [um [[[lindex $banks 0] getBBox] xMin]]
set row_x1 [um [[[lindex $banks end] getBBox] xMax]]
set west_margin [expr {$row_x0 - $core_x0}]
set east_margin [expr {$core_x1 - $row_x1}]
set top_share [expr {($core_y1 - $bank_y1) / $core_height}]
set bottom_share [expr {($core_y1 - $bank_y0) / $core_height}]
result [expr {abs($west_margin - $east_margin) < 1.0 && $top_share >= $bank_row_top - 0.02
    && $bottom_share <= $bank_row_bottom + 0.02}] bank_row \
  [format "x %.2f to %.2f (margins %.2f and %.2f um), %.0f%% to %.0f%% of the core height from the top" \
    $row_x0 $row_x1 $west_margin $east_margin [expr {100 * $top_share}] [expr {100 * $bottom_share}]]

set count_ram [lindex $count_rams 0]
if {$count_ram ne ""} {
  set box [$count_ram getBBox]
  result [expr {[um [$box yMax]] <= $core_y1 && [um [$box yMax]] > $core_y1 - 0.1 && [$count_ram getOrient] in {R0 MX}}] count_memory \
    [format "%s at %.2f %.2f, north edge %.2f, core top %.2f" [$count_ram getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box yMax]] $core_y1]
}

# Keep-outs
set macro_boxes {}
foreach inst [concat $banks $count_rams] {
  set box [$inst getBBox]
  lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set row_hits 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx1 + $macro_halo - 0.01 && $x1 > $mx0 - $macro_halo + 0.01
        && $y0 < $my1 + $macro_halo - 0.01 && $y1 > $my0 - $macro_halo + 0.01} {
      incr row_hits
    }
  }
}
result [expr {$row_hits == 0}] macro_halos [format "%d rows within %.2f um of a macro" $row_hits $macro_halo]

set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  # The macros sit on M4 tracks, up to one track pitch from the row they were asked for.
  if {[um [$box yMin]] < $bank_y0 - 0.05 || [um [$box yMax]] > $bank_y1 + 0.05} { continue }
  if {[$blockage isSoft]} { incr soft } else { incr hard }
}
result [expr {$soft == 4 && $hard == 3}] channel_keepouts \
  "$soft soft blockages in the pin channels, $hard hard ones between pairs (4 and 3 wanted)"

# Pin sides
proc pin_side {bterm} {
  global die_width die_height
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  if {$y > $die_height - 0.5} { return [list north $x $y $layer] }
  if {$y < 0.5} { return [list south $x $y $layer] }
  if {$x < 0.5} { return [list west $x $y $layer] }
  if {$x > $die_width - 0.5} { return [list east $x $y $layer] }
  return [list inside $x $y $layer]
}
set pin_rules [list \
  {atom_*}                north 0.0  0.5 \
  {ring_clk ring_rst_n ring_in* ring_out*} north 0.5 1.0 \
  {clk rst_n scan_en scan_in*} north 0.35 0.65 \
  {pair_* scan_out*}      south 0.25 0.75 \
  {fr_in*}                west  bank bank \
  {fr_out*}               east  bank bank]
set top_signal_layer [lindex [split $signal_layers -] 1]
set top_level [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set rule {}
  foreach {patterns side low high} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $rule eq ""} { set rule [list $side $low $high] }
    }
  }
  if {$rule eq ""} {
    lappend pin_faults "$name has no side"
    continue
  }
  incr pin_count
  lassign $rule side low high
  lassign [pin_side $bterm] found x y layer
  if {$found ne $side} {
    lappend pin_faults "$name on the $found edge"
  } elseif {$low eq "bank"} {
    if {$y < $bank_y0 || $y > $bank_y1} { lappend pin_faults [format "%s at y %.2f, off the bank row" $name $y] }
  } elseif {$x < $low * $die_width || $x > $high * $die_width} {
    lappend pin_faults [format "%s at x %.2f, outside %.0f%% to %.0f%%" $name $x [expr {100 * $low}] [expr {100 * $high}]]
  }
  if {[[[$db getTech] findLayer $layer] getRoutingLevel] > $top_level} {
    lappend pin_faults "$name on $layer"
  }
}
result [expr {[llength $pin_faults] == 0}] pin_sides \
  "$pin_count signal pins by name prefix[expr {[llength $pin_faults] ? ": [join [lrange $pin_faults 0 4] {, }]" : ""}]"

# Pins against the committed list
set pin_list [expr {[info exists ::env(PIN_LIST)] ? $::env(PIN_LIST) : ""}]
if {$pin_list ne "" && ![file exists $pin_list]} {
  result 0 pin_list "$pin_list is missing"
} elseif {$pin_list ne ""} {
  set listed [dict create]
  set list_file [open $pin_list]
  while {[gets $list_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} { continue }
    dict set listed [lindex $line 0] [lrange $line 1 5]
  }
  close $list_file
  set list_faults {}
  set matched 0
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    dict set seen $name 1
    if {![dict exists $listed $name]} {
      lappend list_faults "$name not in the list"
      continue
    }
    lassign [dict get $listed $name] layer x y width height
    set pins [$bterm getBPins]
    set boxes [expr {[llength $pins] == 1 ? [[lindex $pins 0] getBoxes] : {}}]
    if {[llength $boxes] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      lappend list_faults "$name has no single placed shape"
      continue
    }
    set box [lindex $boxes 0]
    set found [list [[$box getTechLayer] getName] \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [um [$box getDX]] [um [$box getDY]]]
    if {[lindex $found 0] ne $layer
        || [$box xMin] + [$box xMax] != 2 * [micron $x] || [$box yMin] + [$box yMax] != 2 * [micron $y]
        || [$box getDX] != [micron $width] || [$box getDY] != [micron $height]} {
      lappend list_faults [format "%s on %s at %.3f %.3f, %.3f x %.3f (listed %s at %s %s, %s x %s)" \
        $name {*}$found $layer $x $y $width $height]
      continue
    }
    incr matched
  }
  dict for {name place} $listed {
    if {![dict exists $seen $name]} { lappend list_faults "$name missing" }
  }
  result [expr {[llength $list_faults] == 0 && $matched > 0}] pin_list \
    "$matched of [dict size $listed] listed pins in place[expr {[llength $list_faults] ? ": [join [lrange $list_faults 0 4] {, }]" : ""}]"
}

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_layers [$bterm getName]:[[$box getTechLayer] getName] 1
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
result [expr {"VDD:M9" in $supply_layers && "VSS:M9" in $supply_layers}] supply_pins [join $supply_layers { }]

# Register file region
set srf_insts {}
foreach inst [$block getInsts] {
  if {[string match $srf_pattern [$inst getName]]} { lappend srf_insts $inst }
}
set regions {}
foreach inst $srf_insts {
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "NULL" : [$group getRegion]}]
  dict set regions $region 1
}
set regions [dict keys $regions]
set region [lindex $regions 0]
set region_ok [expr {[llength $srf_insts] > 0 && [llength $regions] == 1 && $region ne "NULL"}]
set outside 0
set area_text ""
if {$region_ok} {
  set boxes [$region getBoundaries]
  set xs {}
  foreach box $boxes {
    lappend xs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # One box, or boxes that each touch another, form one contiguous region.
  set joined [expr {[llength $xs] == 1}]
  if {!$joined} {
    set joined 1
    foreach a $xs {
      set touches 0
      foreach b $xs {
        if {$a eq $b} { continue }
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { set touches 1 }
      }
      if {!$touches} { set joined 0 }
    }
  }
  foreach inst $srf_insts {
    set box [$inst getBBox]
    set inside 0
    foreach region_box $xs {
      lassign $region_box rx0 ry0 rx1 ry1
      if {[$box xMin] >= $rx0 && [$box xMax] <= $rx1 && [$box yMin] >= $ry0 && [$box yMax] <= $ry1} { set inside 1 }
    }
    if {!$inside || [$inst getPlacementStatus] eq "NONE"} { incr outside }
  }
  lassign [lindex $xs 0] rx0 ry0 rx1 ry1
  set centre [expr {([um $rx0] + [um $rx1]) / 2}]
  set region_ok [expr {$joined && $outside == 0 && abs($centre - ($core_x0 + $core_x1) / 2) < 0.05 * $core_width
    && [um $ry1] <= $bank_y0}]
  set area_text [format "%s, %d box(es), %.2f %.2f %.2f %.2f" [$region getRegionType] [llength $xs] \
    [um $rx0] [um $ry0] [um $rx1] [um $ry1]]
}
result $region_ok register_file "[llength $srf_insts] $srf_pattern cells, $outside outside the region, $area_text"

# Scan chains, traced from each scan input
set domain_of [dict create]
foreach clock [get_clocks *] {
  foreach cell [all_registers -clock [get_name $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    dict lappend domain_of [$inst getName] [get_name $clock]
    dict set sta_cell_of [$inst getName] $cell
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
# The next scan flop, or the scan output, seen from a net through the hold
# and port buffers that repair put in.
proc next_stage {net} {
  set nets [list $net]
  set end ""
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { set end [$port getName] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst ""]
        }
        if {[regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return [list "" $end]
}

set chained [dict create]
set chain_faults {}
set chains_per_clock [dict create]
set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  set clocks {}
  set length 0
  set last ""
  while {$net ne "NULL"} {
    lassign [next_stage $net] next end
    if {$next eq ""} { break }
    if {[dict exists $chained [$next getName]]} {
      lappend chain_faults "[$next getName] in two chains"
      break
    }
    dict set chained [$next getName] 1
    incr length
    set last $next
    foreach clock [expr {[dict exists $domain_of [$next getName]] ? [dict get $domain_of [$next getName]] : "none"}] {
      dict set clocks $clock 1
    }
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} { continue }
  set end [lindex [next_stage [[$last findITerm QN] getNet]] 1]
  set clocks [dict keys $clocks]
  if {[llength $clocks] != 1 || "none" in $clocks} {
    lappend chain_faults "[$bterm getName] has clocks {$clocks}"
  }
  if {$end eq ""} {
    lappend chain_faults "[$bterm getName] reaches no scan output"
  }
  set clock [lindex $clocks 0]
  dict incr chains_per_clock $clock
  lappend lengths "[$bterm getName]:$clock:$length"
  # A chain that ends on the first stage of a crossing fails the crossing check.
  set pin [get_pins -of_objects [dict get $sta_cell_of [$last getName]] -filter "lib_pin_name == D"]
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[$start is_top_level_port]} { continue }
    set start_name [[sta::sta_to_db_inst [$start instance]] getName]
    if {[dict exists $domain_of $start_name] && $clock ni [dict get $domain_of $start_name]} {
      lappend chain_faults "[$bterm getName] ends on crossing stage [$last getName]"
      break
    }
  }
  if {$clock eq "clk" && ($length < $scan_flops_per_chain / 2 || $length > 2 * $scan_flops_per_chain)} {
    lappend chain_faults "[$bterm getName] has $length flops"
  }
}
set clocks_with_flops {}
dict for {name clocks} $domain_of {
  foreach clock $clocks { dict set clocks_with_flops $clock 1 }
}
foreach clock [dict keys $clocks_with_flops] {
  if {![dict exists $chains_per_clock $clock]} { lappend chain_faults "no chain for $clock" }
}
set unchained [expr {$scan_flops - [dict size $chained]}]
if {$unchained != 0} { lappend chain_faults "$unchained scan flops in no chain" }
result [expr {[llength $chain_faults] == 0 && [dict size $chains_per_clock] > 0}] scan_chains \
  "[dict size $chained] of $scan_flops scan flops, chains per clock {$chains_per_clock}[expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 4] {, }]" : ""}]"
puts "     lengths: [join $lengths { }]"

# Routing layers
set signal_top [[[$db getTech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set clock_top [[[$db getTech] findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel]
set m7 [[[$db getTech] findLayer M7] getRoutingLevel]
set top_name [[[$db getTech] findRoutingLayer $m7] getName]
set above {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getRoutingLevel] > $m7} { lappend above [$layer getName] }
}
set high_wires 0
set def_file [open $::env(DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { break }
  if {$in_nets && [regexp {(ROUTED|NEW) (\S+)} $line -> kind layer] && $layer in $above} {
    incr high_wires
  }
}
close $def_file
result [expr {$signal_top <= $m7 && $clock_top <= $m7 && $high_wires == 0}] routing_layers \
  "signals $signal_layers, clocks $clock_layers, $high_wires signal wire shapes above M7"

if {$failures > 0} {
  puts "check_layout: $failures item(s) failed"
  exit 1
}
puts "check_layout: all items pass"
