# Floorplan, macros, pins, taps, power grid and scan flops

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_func
set_layer_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
set banks {}
set count_rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_block $inst]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    if {[$master getName] eq $bank_master} {
      if {![regexp {u_bank\\?[\[_](\d+)} [$inst getName] -> index]} {
        error "bank [$inst getName] has no index in its name"
      }
      lappend banks [list $index $inst]
    } elseif {[$master getName] eq $count_ram_master} {
      lappend count_rams $inst
    }
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8 || [llength $count_rams] != 1} {
  error "expected 8 banks and 1 count memory, found [llength $banks] and [llength $count_rams]"
}

# The die, which is the block's outline, keeps the aspect ratio, and the
# core inside it gets the area. Once the outline is frozen it stays.
if {[llength $frozen_die] == 2} {
  lassign $frozen_die die_width die_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_height [expr {(sqrt(1.44 * $core_margin ** 2 + 4 * $aspect_ratio * $core_area) - 1.2 * $core_margin) / (2 * $aspect_ratio)}]
  set die_width [snap [expr {$aspect_ratio * ($core_height + 2 * $core_margin)}] [expr {4 * $site_width}]]
  set die_height [snap [expr {$die_width / $aspect_ratio}] [expr {2 * $row_height}]]
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
  $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "floorplan: utilization %.2f%%, die aspect %.3f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$die_width / $die_height}]]

# Bank row
set bank_inst [lindex $banks 0 1]
set bank_width [ord::dbu_to_microns [[$bank_inst getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$bank_inst getMaster] getHeight]]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width [expr {4 * $pair_width + 3 * $bank_pair_gap}]
set row_x0 [snap [expr {$core_x0 + ($core_width - $row_width) / 2}] $site_width]
set band_top [expr {$core_y1 - $bank_row_top * $core_height}]
set band_bottom [expr {$core_y1 - $bank_row_bottom * $core_height}]
set bank_y [expr {$core_y0 + [snap [expr {($band_top + $band_bottom - $bank_height) / 2 - $core_y0}] $row_height]}]
set side_strip [expr {$row_x0 - $core_x0}]
if {$side_strip < 5.0} {
  error [format "bank row leaves only %.2f um beside it for the bus registers" $side_strip]
}

set channels {}
set pair_gaps {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left_x [expr {$row_x0 + $pair * ($pair_width + $bank_pair_gap)}]
  set right_x [expr {$left_x + $bank_width + $bank_channel}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}] 1] getName] \
    -location [list $left_x $bank_y] -orientation MY
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}] 1] getName] \
    -location [list $right_x $bank_y] -orientation R0
  lappend channels [list [expr {$left_x + $bank_width}] $right_x]
  if {$pair < 3} {
    set gap_x [expr {$right_x + $bank_width}]
    lappend pair_gaps [list $gap_x [expr {$gap_x + $bank_pair_gap}]]
  }
}

# Count memory at the north edge, pins facing the count logic to the west
set count_ram [lindex $count_rams 0]
set count_height [ord::dbu_to_microns [[$count_ram getMaster] getHeight]]
set count_x [snap [expr {$core_x0 + $count_ram_pin_edge * $core_width}] $site_width]

# Its signal pins reach 24 nm into the west edge and its M4 supply pins
# start 48 nm in. With an M3 track over the signal pins the router drops its
# vias there, within end-of-line reach of the supply pins, so the macro is
# moved by a site until the nearest track lies west of the edge.
set m3_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
lassign [$m3_grid getGridPatternX 0] m3_origin m3_count m3_step
proc track_over_pins {x origin step depth} {
  set k [expr {int(ceil(double($x - $origin) / $step))}]
  return [expr {$origin + $k * $step <= $x + $depth}]
}
while {[track_over_pins [micron $count_x] $m3_origin $m3_step [micron $count_ram_pin_depth]]} {
  set count_x [expr {$count_x + $site_width}]
}
# The macro is put on the M4 tracks, which may lift it past the core edge.
set count_y [expr {$core_y1 - $count_height}]
place_macro -macro_name [$count_ram getName] -location [list $count_x $count_y] -orientation R0
while {[[$count_ram getBBox] yMax] > [micron $core_y1]} {
  set count_y [expr {$count_y - 0.024}]
  $count_ram setPlacementStatus PLACED
  place_macro -macro_name [$count_ram getName] -location [list $count_x $count_y] -orientation R0
}

foreach inst [concat [lmap entry $banks {lindex $entry 1}] $count_ram] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-24s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Channel keep-outs
# The channels get a soft blockage so that the placer leaves them to the
# bank pins' buffers; the gaps between pairs are too narrow for tapped rows.
set bank_top [expr {$bank_y + $bank_height}]
foreach channel $channels {
  set blockage [odb::dbBlockage_create $block \
    [micron [lindex $channel 0]] [micron $bank_y] [micron [lindex $channel 1]] [micron $bank_top]]
  $blockage setSoft
}
foreach gap $pair_gaps {
  odb::dbBlockage_create $block \
    [micron [lindex $gap 0]] [micron $bank_y] [micron [lindex $gap 1]] [micron $bank_top]
}

# Rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 3.0
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 3.0

# Short rows beside macros get no taps from tapcell. A cell's two wells are
# shared with the rows above and below, so each row piece is walked and a
# tap is added wherever either well has none within the distance.
set tap_master_db [[ord::get_db] findMaster $tap_master]
set tap_width [$tap_master_db getWidth]
set row_pitch [micron $row_height]
set site_dbu [micron $site_width]
set reach [micron $tap_distance]
set step [micron 0.5]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    dict lappend taps_by_row [lindex [$inst getOrigin] 1] [lindex [$inst getOrigin] 0]
  }
}

proc nearest_tap {taps_by_row rows x} {
  set best 1e12
  foreach y $rows {
    if {![dict exists $taps_by_row $y]} { continue }
    foreach tap_x [dict get $taps_by_row $y] {
      set best [expr {min($best, abs($tap_x - $x))}]
    }
  }
  return $best
}

set added_taps 0
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [expr {[$box xMax] - $tap_width}]
  set y [$box yMin]
  for {set x $x0} {$x <= [$box xMax]} {incr x $step} {
    set below [nearest_tap $taps_by_row [list $y [expr {$y - $row_pitch}]] $x]
    set above [nearest_tap $taps_by_row [list $y [expr {$y + $row_pitch}]] $x]
    if {max($below, $above) <= $reach} { continue }
    set tap_x [expr {min($x + $reach, $x1)}]
    set tap_x [expr {$x0 + (($tap_x - $x0) / $site_dbu) * $site_dbu}]
    set tap [odb::dbInst_create $block $tap_master_db "TAP_ROW_[incr added_taps]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $tap_x $y
    $tap setPlacementStatus LOCKED
    dict lappend taps_by_row $y $tap_x
  }
}
puts "floorplan: $added_taps taps added in short rows"

# Pins
# A released block keeps its pins, so with PIN_LIST set every signal pin is
# fixed where the list puts it and the pin placer is not run.
set bus_width [llength [get_ports fr_in*]]
if {[info exists ::env(PIN_LIST)] && $::env(PIN_LIST) ne ""} {
  set listed {}
  set list_file [open $::env(PIN_LIST)]
  while {[gets $list_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} { continue }
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: $name of $::env(PIN_LIST) is no port of $design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict set listed $name 1
  }
  close $list_file
  set unlisted {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    if {![dict exists $listed [$bterm getName]]} { lappend unlisted [$bterm getName] }
  }
  if {[llength $unlisted] > 0} {
    error "floorplan: [llength $unlisted] signal ports missing from $::env(PIN_LIST): [lrange $unlisted 0 4]"
  }
  puts "floorplan: [dict size $listed] pins placed from $::env(PIN_LIST)"
} else {
  set_io_pin_constraint -pin_names [get_ports atom_*] \
    -region top:[expr {[lindex $atom_span 0] * $die_width}]-[expr {[lindex $atom_span 1] * $die_width}]
  set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en scan_in*}] \
    -region top:[expr {[lindex $clock_span 0] * $die_width}]-[expr {[lindex $clock_span 1] * $die_width}]
  set_io_pin_constraint -pin_names [get_ports {ring_clk ring_rst_n ring_in* ring_out*}] \
    -region top:[expr {[lindex $ring_span 0] * $die_width}]-[expr {[lindex $ring_span 1] * $die_width}]
  set_io_pin_constraint -pin_names [get_ports {pair_* scan_out*}] \
    -region bottom:[expr {[lindex $pair_span 0] * $die_width}]-[expr {[lindex $pair_span 1] * $die_width}]
  set_io_pin_constraint -pin_names [get_ports scan_in*] -group -order
  set_io_pin_constraint -pin_names [get_ports scan_out*] -group -order

  # Force-return bus pins
  # Bit k of fr_in and of fr_out lie on the same track at the height of the
  # bank row, so the bus runs straight across and meets the neighbours on both
  # sides bit for bit.
  set bus_layer [[ord::get_db_tech] findLayer $horizontal_pin_layer]
  set bus_tracks {}
  foreach y [[$block findTrackGrid $bus_layer] getGridY] {
    if {$y >= [micron $bank_y] && $y <= [micron $bank_top]} { lappend bus_tracks $y }
  }
  set bus_span [expr {($bus_width - 1) * $bus_track_step + 1}]
  if {[llength $bus_tracks] < $bus_span} {
    error "floorplan: [llength $bus_tracks] $horizontal_pin_layer tracks beside the bank row for $bus_width bus bits"
  }
  set first_track [expr {([llength $bus_tracks] - $bus_span) / 2}]
  for {set bit 0} {$bit < $bus_width} {incr bit} {
    set y [ord::dbu_to_microns [lindex $bus_tracks [expr {$first_track + $bit * $bus_track_step}]]]
    foreach {port x} [list fr_in $bus_pin_depth fr_out [expr {$die_width - $bus_pin_depth}]] {
      place_pin -pin_name "$port\[$bit\]" -layer $horizontal_pin_layer -location [list $x $y] \
        -pin_size [list [expr {2 * $bus_pin_depth}] $bus_pin_width]
    }
  }

  place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer
}

# Scan flops
# The flow's scan_replace fails on this kit, so every flop but those of the
# reset synchronizers is swapped to the scan flop of the same drive and Vt.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} { lappend kept "$name ($master_name)" }
    continue
  }
  if {[string match $scan_exclude_pattern $name]} {
    lappend kept "$name ($master_name)"
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect [$block findNet scan_en]
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, [llength $kept] kept"
foreach entry $kept {
  puts "scan: kept $entry"
}

# Register file fence
set srf_insts {}
foreach inst [$block getInsts] {
  if {[string match $srf_pattern [$inst getName]]} {
    lappend srf_insts $inst
  }
}
set srf_area 0.0
foreach inst $srf_insts {
  set srf_area [expr {$srf_area + [master_area [$inst getMaster]]}]
}
set match_top [expr {$bank_y - $macro_halo}]
set match_bottom [expr {$core_y1 - $match_band_bottom * $core_height}]
set srf_height [snap [expr {$srf_height_share * ($match_top - $match_bottom)}] $row_height]
set srf_width [snap [expr {$srf_area / $srf_density / $srf_height}] $site_width]
set srf_x0 [snap [expr {$core_x0 + ($core_width - $srf_width) / 2}] $site_width]
set srf_y0 [expr {$core_y0 + [snap [expr {($match_top + $match_bottom - $srf_height) / 2 - $core_y0}] $row_height]}]
set region [odb::dbRegion_create $block srf_region]
$region setRegionType $srf_region_type
odb::dbBox_create $region [micron $srf_x0] [micron $srf_y0] \
  [micron [expr {$srf_x0 + $srf_width}]] [micron [expr {$srf_y0 + $srf_height}]]
set group [odb::dbGroup_create $region srf_group]
foreach inst $srf_insts {
  $group addInst $inst
}
puts [format "region srf_region: %d cells, %.1f um2, box %.3f %.3f %.3f %.3f" \
  [llength $srf_insts] $srf_area $srf_x0 $srf_y0 [expr {$srf_x0 + $srf_width}] [expr {$srf_y0 + $srf_height}]]

# Force-return bus columns
# The bus registers in a column west of bank 0 and again east of bank 7, so
# the long run over the banks lies between the two stages and the ports see
# only the short hop to the edge.
set row_x1 [expr {$row_x0 + $row_width}]
set bus_columns [list \
  bus_west_region $bus_first_pattern $core_x0 [expr {$row_x0 - $macro_halo}] \
  bus_east_region $bus_second_pattern [expr {$row_x1 + $macro_halo}] $core_x1]
foreach {name pattern x0 x1} $bus_columns {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $bus_region_type
  odb::dbBox_create $region [micron $x0] [micron $bank_y] [micron $x1] [micron $bank_top]
  set group [odb::dbGroup_create $region [string map {_region _group} $name]]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count != $bus_width} {
    error "floorplan: $count cells match $pattern, expected $bus_width"
  }
  puts [format "region %s: %d cells, box %.3f %.3f %.3f %.3f" $name $count $x0 $bank_y $x1 $bank_top]
}

# Power grid
source [file join [file dirname [info script]] power.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
save_stage floorplan
