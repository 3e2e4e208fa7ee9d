# Spare cell clusters, placed on a placed or routed design with no fill

set block [ord::get_db_block]
set spare_start [clock milliseconds]

# Cluster contents
# NAND2, NOR2 and XOR2 come at x1 because the smaller drives are on the
# dont-use lists of synthesis and layout.
set spare_kinds [subst {
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  inv   INVx2_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  buf2  BUFx2_ASAP7_75t_L
  buf4  BUFx4_ASAP7_75t_L
  dff   $spare_flop
  tie   TIELOx1_ASAP7_75t_L
}]
set tie_pin L
foreach {kind master_name} $spare_kinds {
  foreach pattern $dont_use_cells {
    if {[string match $pattern $master_name]} { error "spares: $master_name is on the dont-use list" }
  }
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} { error "spares: no master $master_name" }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "spares: the design already holds [$inst getName]" }
}

# Cluster count
# About 1% of the logic cells, buffers, ties and physical cells left out
set spare_share 0.01
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(BUF|HB\d|TIE)} [$master getName]]} { continue }
  incr logic_cells
}
set cluster_size [expr {[llength $spare_kinds] / 2}]
set cluster_target [expr {max(1, round($spare_share * $logic_cells / $cluster_size))}]

# Keep-outs
# Macros with their halos, placement blockages and every region's boxes,
# widened by the margin so that a whole cluster fits beside them
set spare_margin 3.0
set core [$block getCoreArea]
set core_box [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
set keepouts {}
proc widened {box distance} {
  lassign $box x0 y0 x1 y1
  return [list [expr {[ord::dbu_to_microns $x0] - $distance}] [expr {[ord::dbu_to_microns $y0] - $distance}] \
    [expr {[ord::dbu_to_microns $x1] + $distance}] [expr {[ord::dbu_to_microns $y1] + $distance}]]
}
foreach inst [$block getInsts] {
  if {![is_block $inst]} { continue }
  set box [$inst getBBox]
  lappend keepouts [widened [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [expr {$macro_halo + $spare_margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [widened [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $spare_margin]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [widened [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $spare_margin]
  }
}

proc spare_point_free {x y} {
  global core_box keepouts spare_margin
  lassign $core_box x0 y0 x1 y1
  if {$x < $x0 + $spare_margin || $x > $x1 - $spare_margin || $y < $y0 + $spare_margin || $y > $y1 - $spare_margin} {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { return 0 }
  }
  return 1
}

# Unit clusters
# A unit's cluster goes to the centre of the unit's cells in the 10 um square
# that holds most of them, among the squares where that centre stands clear
# of the keep-outs. The match units sit on both sides of the register file,
# so each side gets a cluster of its own.
set unit_bin 10.0
set core_centre [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2}]
set unit_bins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_match|u_count|u_stream)(\\?\[\d+\\?\])?\.} $name -> unit]} { continue }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$unit eq "u_match"} {
    set unit [expr {$x < $core_centre ? "match_west" : "match_east"}]
  }
  set bin [list [expr {int($x / $unit_bin)}] [expr {int($y / $unit_bin)}]]
  lassign {0 0 0} count sum_x sum_y
  if {[dict exists $unit_bins $unit $bin]} { lassign [dict get $unit_bins $unit $bin] count sum_x sum_y }
  dict set unit_bins $unit $bin [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set anchors {}
foreach unit {u_count u_stream match_west match_east} {
  if {![dict exists $unit_bins $unit]} { error "spares: no placed cells of $unit" }
  set best {}
  set best_count 0
  dict for {bin sums} [dict get $unit_bins $unit] {
    lassign $sums count sum_x sum_y
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {$count > $best_count && [spare_point_free $x $y]} {
      set best [list $unit $x $y]
      set best_count $count
    }
  }
  if {$best eq ""} { error "spares: every cell of $unit lies in a keep-out" }
  lappend anchors $best
}

# Grid
# Of the grids with near-square pitches, the one whose free points and the
# unit clusters come nearest the target is taken. A unit cluster takes the
# place of a grid point within half a pitch of it.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
proc grid_clusters {columns rows} {
  global anchors core_x0 core_y0 core_width core_height
  set pitch_x [expr {$core_width / $columns}]
  set pitch_y [expr {$core_height / $rows}]
  set clusters $anchors
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
      set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
      if {![spare_point_free $x $y]} { continue }
      set taken 0
      foreach anchor $anchors {
        lassign $anchor unit anchor_x anchor_y
        if {abs($anchor_x - $x) < $pitch_x / 2 && abs($anchor_y - $y) < $pitch_y / 2} { set taken 1 }
      }
      if {!$taken} { lappend clusters [list grid $x $y] }
    }
  }
  return $clusters
}

set best {}
for {set rows 1} {$rows <= 50} {incr rows} {
  set square [expr {$rows * $core_width / $core_height}]
  set fewest 1e9
  for {set columns [expr {max(1, round(0.8 * $square))}]} {$columns <= round(1.25 * $square)} {incr columns} {
    set clusters [grid_clusters $columns $rows]
    set fewest [expr {min($fewest, [llength $clusters])}]
    set pitch_ratio [expr {($core_width / $columns) / ($core_height / $rows)}]
    set score [list [expr {abs([llength $clusters] - $cluster_target)}] [expr {abs(log($pitch_ratio))}]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0 0]
        || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
      set best [list $score $columns $rows $clusters]
    }
  }
  if {$fewest > 2 * $cluster_target} { break }
}
lassign $best score grid_columns grid_rows clusters
set pitch_x [expr {$core_width / $grid_columns}]
set pitch_y [expr {$core_height / $grid_rows}]
set clusters [lsort -real -index 2 [lsort -real -index 1 $clusters]]
puts [format "spares: %d logic cells, %d clusters of %d cells wanted, grid %d x %d at %.2f x %.2f um, %d clusters" \
  $logic_cells $cluster_target $cluster_size $grid_columns $grid_rows $pitch_x $pitch_y [llength $clusters]]

# Cells and tie nets
# Clusters are numbered by place, south to north and west to east.
set site_dbu [micron $site_width]
set row_dbu [micron $row_height]
set digits [expr {max(2, [string length [expr {[llength $clusters] - 1}]])}]
set spares {}
set cluster_cells {}
set index 0
foreach cluster $clusters {
  lassign $cluster unit x y
  set cluster_name [format "c%0${digits}d" $index]
  set tie_net [odb::dbNet_create $block spare_${cluster_name}_low]
  set names {}
  foreach {kind master_name} $spare_kinds {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${cluster_name}_$kind]
    set origin_x [expr {([micron $x] - [$master getWidth] / 2) / $site_dbu * $site_dbu}]
    set origin_y [expr {[micron $y] / $row_dbu * $row_dbu}]
    $inst setLocation $origin_x $origin_y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} { continue }
      if {[$mterm getIoType] eq "INPUT" || ($kind eq "tie" && [$mterm getName] eq $tie_pin)} {
        $iterm connect $tie_net
      }
    }
    # A scan flop takes the core clock and scan enable, and the chains
    # connect its scan input later.
    if {$kind eq "dff" && [string match SDFH* $master_name]} {
      foreach {pin net_name} {CLK clk SE scan_en} {
        [$inst findITerm $pin] disconnect
        [$inst findITerm $pin] connect [$block findNet $net_name]
      }
    } elseif {$spares_at_placement && $kind ne "dff"} {
      $inst setDoNotTouch 1
    }
    lappend spares [list $inst $cluster_name $x $y]
    lappend names [$inst getName]
  }
  lappend cluster_cells [list $cluster_name $unit $x $y $names]
  incr index
}
global_connect

# Legal placement
# Every other cell is locked, so only the spare cells move, each to the free
# sites nearest its cluster's point. Spares placed with the global placement
# are legalized with every other cell later.
if {!$spares_at_placement} {
  set held {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} { continue }
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
}

# Spread and keep-out check
set max_distance 0.0
set faults {}
foreach spare $spares {
  lassign $spare inst cluster_name x y
  # FIRM is written to DEF as FIXED.
  if {!$spares_at_placement} {
    $inst setPlacementStatus FIRM
  }
  set box [$inst getBBox]
  lassign [widened [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0] cell_x0 cell_y0 cell_x1 cell_y1
  set cell_x [expr {($cell_x0 + $cell_x1) / 2}]
  set cell_y [expr {($cell_y0 + $cell_y1) / 2}]
  set max_distance [expr {max($max_distance, hypot($cell_x - $x, $cell_y - $y))}]
  # The keep-outs carry the margin, so a cell is tested against the boxes as drawn.
  foreach keepout $keepouts {
    lassign $keepout bx0 by0 bx1 by1
    if {$cell_x1 > $bx0 + $spare_margin && $cell_x0 < $bx1 - $spare_margin
        && $cell_y1 > $by0 + $spare_margin && $cell_y0 < $by1 - $spare_margin} {
      lappend faults [$inst getName]
    }
  }
}
if {[llength $faults] > 0} {
  error "spares: [llength $faults] cells in a macro halo, blockage or region: [lrange $faults 0 4]"
}

# Report
set report [open $results/spares.txt w]
puts $report [format "# %d spare cells in %d clusters, farthest %.2f um from its cluster's point" \
  [llength $spares] [llength $clusters] $max_distance]
puts $report "# cluster near x y cells"
foreach entry $cluster_cells {
  lassign $entry cluster_name unit x y names
  puts $report [format "%s %s %.3f %.3f %s" $cluster_name $unit $x $y [join $names { }]]
}
close $report
puts [format "spares: %d cells in %d clusters, farthest %.2f um from its point, %.1f s" \
  [llength $spares] [llength $clusters] $max_distance [expr {([clock milliseconds] - $spare_start) / 1000.0}]]
