# Functional ECO: the new logic copied into the released layout, placed, stitched and routed

source [file join [file dirname [info script]] settings.tcl]
load_stage start {SS FF}
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
set edits_file $::env(ECO_EDITS)
set chains_in $::env(ECO_CHAINS)

proc plain {name} { return [string map {\\ {}} $name] }
proc escaped {name} { return [string map {[ \\[ ] \\]} [plain $name]] }
proc register_base {name} {
  regsub {\$_[A-Z0-9_]+_$} [plain $name] {} base
  return $base
}
proc is_flop {inst} { return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]] }
proc is_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

proc output_iterms {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else { continue }
  }]
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# Start
# Fill comes out so that the new cells find free sites, and goes back in the
# final stage.
remove_fillers
set start_cells [dict create]
set inst_of [dict create]
set flop_of [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  dict set inst_of [plain [$inst getName]] $inst
  if {[is_flop $inst]} { dict set flop_of [register_base [$inst getName]] $inst }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set start_nets [$net getName] [net_pins $net]
}

# Cells with no load at the start stay, so only what the patch cuts off is swept.
set idle_at_start [dict create]
foreach inst [$block getInsts] {
  set outputs [output_iterms $inst]
  if {[llength $outputs] == 0} { continue }
  set used 0
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net ne "NULL" && [load_count $net] > 0} { set used 1 }
  }
  if {!$used} { dict set idle_at_start [$inst getName] 1 }
}

foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Edits
# Every new cell is made first, and connected once all exist, since a cone can
# read a register that the patch adds.
set added {}
set added_flops {}
set added_gates {}
set connections {}
set clocks {}
set drives {}
set file [open $edits_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
  set fields [split $line]
  switch -- [lindex $fields 0] {
    cell - flop - gate {
      lassign $fields kind name master_name
      if {$kind eq "flop"} {
        # The scan twin keeps the drive strength.
        regsub {^DFFHQNx(\d+)} $master_name {SDFHx\1} master_name
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "eco: no cell $master_name" }
      set inst [odb::dbInst_create $block $master [escaped $name]]
      if {$inst eq "NULL"} { error "eco: cannot create $name" }
      dict set inst_of [plain $name] $inst
      lappend added $inst
      if {$kind eq "flop"} {
        dict set flop_of [register_base $name] $inst
        lappend added_flops $inst
      } elseif {$kind eq "gate"} {
        lappend added_gates $inst
      }
    }
    pin { lappend connections [lrange $fields 1 3] }
    clock { lappend clocks [lrange $fields 1 2] }
    drive { lappend drives [lrange $fields 1 2] }
    default { error "eco: cannot read '$line'" }
  }
}
close $file
puts "eco: [llength $added] cells to add, of which [llength $added_flops] flops and [llength $added_gates] clock gates"

# Net of a reference: a new net, a register output, a port or a memory output
set tie_count 0
proc reference_net {reference} {
  global block inst_of flop_of tie_count added db
  set parts [split $reference :]
  switch -- [lindex $parts 0] {
    net {
      set net [$block findNet [lindex $parts 1]]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $parts 1]] }
      return $net
    }
    reg {
      lassign $parts kind base pin
      if {![dict exists $flop_of $base]} { error "eco: no register $base" }
      set iterm [[dict get $flop_of $base] findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: register $base has no pin $pin" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[string map {[ _ ] _ . _ $ _} $base]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      # An input port drives only its port buffer, and new loads go behind it.
      set bterm [$block findBTerm [lindex $parts 1]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $parts 1]" }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
      }]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
          set net [[lindex [output_iterms $buffer] 0] getNet]
        }
      }
      return $net
    }
    macro {
      set inst [dict get $inst_of [lindex $parts 1]]
      return [[$inst findITerm [lindex $parts 2]] getNet]
    }
    tie {
      set master [$db findMaster [expr {[lindex $parts 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $block $master "eco_tie_$tie_count"]
      set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
      [lindex [output_iterms $tie] 0] connect $net
      lappend added $tie
      incr tie_count
      return $net
    }
  }
  error "eco: cannot read reference $reference"
}

foreach connection $connections {
  lassign $connection name pin reference
  set iterm [[dict get $inst_of $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  $iterm connect [reference_net $reference]
}

# Changed registers, clock-gate enables and memory inputs take their new cones.
foreach drive $drives {
  lassign $drive target reference
  set parts [split $target :]
  switch -- [lindex $parts 0] {
    reg { set inst [dict get $flop_of [lindex $parts 1]] }
    default { set inst [dict get $inst_of [lindex $parts 1]] }
  }
  set iterm [$inst findITerm [lindex $parts end]]
  $iterm disconnect
  $iterm connect [reference_net $reference]
}
puts "eco: [llength $drives] start pins take new cones"

# Sweep
# Gates left without a load are removed until none is left, which takes out
# the old cones of changed registers.
set removed {}
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst] || [is_gate $inst] || [is_block $inst]} { continue }
    if {[dict exists $idle_at_start [$inst getName]]} { continue }
    set outputs [output_iterms $inst]
    if {[llength $outputs] == 0} { continue }
    set used 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && [load_count $net] > 0} { set used 1 }
    }
    if {!$used} { lappend idle $inst }
  }
  if {[llength $idle] == 0} { break }
  foreach inst $idle {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      set net
    }]
    if {[dict exists $start_cells [$inst getName]]} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    }
    set index [lsearch -exact $added $inst]
    if {$index >= 0} { set added [lreplace $added $index $index] }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
}
puts "eco: [llength $removed] start cells swept"

# Places
# Each new cell starts at the mean place of the cells it connects to, and the
# means are taken again a few times so that chains of new cells spread
# between their anchors.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set is_added [dict create]
foreach inst $added { dict set is_added [$inst getName] 1 }
set position [dict create]
set neighbours [dict create]
set core [$block getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $added {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    if {[load_count $net] > 40} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend others [$other getInst] }
    }
  }
  dict set neighbours [$inst getName] $others
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      if {[dict exists $is_added [$other getName]]} {
        if {![dict exists $position [$other getName]]} { continue }
        lassign [dict get $position [$other getName]] x y
      } else {
        lassign [inst_center $other] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } elseif {$round == 29} {
      dict set position [$inst getName] $core_center
    }
  }
}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock and scan enable
# A new flop takes its clock from the leaf net of the nearest start flop on the
# same clock or clock gate, so the tree only gains sinks.
proc clock_source {net} {
  global clock_source_of
  if {[dict exists $clock_source_of [$net getName]]} { return [dict get $clock_source_of [$net getName]] }
  set source "none"
  if {[llength [$net getBTerms]] > 0} {
    set source "port:[[lindex [$net getBTerms] 0] getName]"
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set driver [$iterm getInst]
      if {[is_gate $driver]} {
        set source "gclk:[plain [$driver getName]]"
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set source [clock_source [$input getNet]] }
        }
      }
    }
  }
  dict set clock_source_of [$net getName] $source
  return $source
}
set clock_source_of [dict create]
set sinks_of [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [dict exists $is_added [$inst getName]]} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { continue }
  dict lappend sinks_of [clock_source $net] $inst
}

proc nearest {x y candidates} {
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

proc clock_root {net} {
  global inst_of
  set source [clock_source $net]
  while {[string match gclk:* $source]} {
    set gate [dict get $inst_of [string range $source 5 end]]
    set source [clock_source [[$gate findITerm CLK] getNet]]
  }
  return [string range $source 5 end]
}

# New clock gates drive new nets, and their flops hang below them.
set gate_nets [dict create]
foreach gate $added_gates {
  set net [odb::dbNet_create $block "[string map {[ _ ] _ . _} [plain [$gate getName]]]_gclk"]
  [$gate findITerm GCLK] connect $net
  dict set gate_nets [plain [$gate getName]] $net
}

# Other new sinks are grouped by clock, and each group of up to
# leaf_sinks flops gets a new leaf buffer beside it, of the size of the start
# leaf nearest to it and on the net that feeds that leaf. Loading a start leaf
# instead would slow its flops and its slew.
set leaf_sinks 8
set domain_of [dict create]
set groups [dict create]
foreach clock $clocks {
  lassign $clock name reference
  set inst [dict get $inst_of $name]
  set parts [split $reference :]
  set source [join [lrange $parts 0 1] :]
  if {[dict exists $gate_nets [lindex $parts 1]]} {
    [$inst findITerm CLK] connect [dict get $gate_nets [lindex $parts 1]]
    continue
  }
  if {![dict exists $sinks_of $source]} { error "eco: no start flop on clock $source for $name" }
  dict lappend groups $source $inst
}
set leaf_count 0
foreach source [dict keys $groups] {
  set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [dict get $groups $source]]
  for {set first 0} {$first < [llength $members]} {incr first $leaf_sinks} {
    set group [lrange $members $first [expr {$first + $leaf_sinks - 1}]]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set leaf_net [[[nearest $x $y [dict get $sinks_of $source]] findITerm CLK] getNet]
    set driver ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    # A gate that drives its flops with no leaf buffer takes one or two new
    # flops the same way, so they keep their neighbours' clock.
    if {$driver eq "" || ([is_gate $driver] && [llength $group] <= 2)} {
      foreach inst $group {
        [$inst findITerm CLK] connect $leaf_net
      }
      continue
    }
    set trunk $leaf_net
    set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
    if {![is_gate $driver]} {
      set leaf_master [$driver getMaster]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set trunk [$input getNet] }
      }
    }
    set buffer [odb::dbInst_create $block $leaf_master "eco_clock_leaf_$leaf_count"]
    set net [odb::dbNet_create $block "eco_clock_leaf_net_$leaf_count"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $trunk }
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    dict set is_added [$buffer getName] 1
    foreach inst $group {
      [$inst findITerm CLK] connect $net
    }
    incr leaf_count
  }
}
puts "eco: $leaf_count clock leaf buffers added"

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_added [$inst getName]]} {
    lappend scan_flops $inst
  }
}
foreach inst $added_flops {
  lassign [$inst getLocation] x y
  [$inst findITerm SE] connect [[[nearest $x $y $scan_flops] findITerm SE] getNet]
}

# Legalize
# Start cells are locked, so only the new cells move into free sites.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 30}
set spares_script [file join [file dirname [info script]] spares.tcl]
if {[file exists $spares_script]} {
  source $spares_script
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Scan chains
# New flops go at the head of the chain whose first flop lies nearest, north
# to south, so the chains keep their ends and the crossing rule at the end.
set chains {}
set file [open $chains_in]
while {[gets $file line] >= 0} {
  if {[regexp {^chain } $line]} {
    lappend chains [list $line {}]
  } else {
    lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
  }
}
close $file
set heads {}
foreach chain $chains {
  lassign $chain header members
  lappend heads [dict get $inst_of [plain [lindex $members 0]]]
}
# Each new flop joins the nearest chain head of its own clock, and no chain
# takes more than chain_share of them, so the lengths stay close.
set chain_share 16
set clock_source_of [dict create]
set joining [dict create]
foreach inst $added_flops {
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  set best -1
  set best_distance 0
  lassign [$inst getLocation] x y
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex [lindex $chains $index 0] 2] ne $domain} { continue }
    if {[dict exists $joining $index] && [llength [dict get $joining $index]] >= $chain_share} { continue }
    lassign [[lindex $heads $index] getLocation] hx hy
    set distance [expr {abs($hx - $x) + abs($hy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} { error "eco: no chain of clock $domain for [$inst getName]" }
  dict lappend joining $best $inst
}
set order [open $results/scan_chains.txt w]
foreach chain $chains index [lsearch -all $chains *] {
  lassign $chain header members
  set new {}
  if {[dict exists $joining $index]} {
    set new [lsort -command {apply {{a b} {
      set dy [expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}]
      expr {$dy != 0 ? $dy : [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [dict get $joining $index]]
    set head [lindex $heads $index]
    set previous [[$head findITerm SI] getNet]
    foreach inst $new {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[string map {[ _ ] _ . _ $ _} [plain [$inst getName]]]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }
    [$head findITerm SI] disconnect
    [$head findITerm SI] connect $previous
  }
  lassign $header word port clock in_port out_port count
  puts $order "chain $port $clock $in_port $out_port [expr {$count + [llength $new]}]"
  foreach inst $new { puts $order "  [$inst getName]" }
  foreach name $members { puts $order "  $name" }
}
close $order
global_connect

# Start cells are marked dont-touch in the database, so that the repair stage
# that follows sizes and buffers only the new logic and no start cell moves.
set frozen_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr frozen_cells
  }
}
puts "eco: $frozen_cells start cells marked dont-touch"

# Record of the change
set record [open $results/eco_changes.txt w]
foreach inst $added {
  puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $record "removed [lindex $entry 0] [lindex $entry 1]"
}
close $record

# Routing of the changed nets
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
}
save_stage patch
global_route -end_incremental -congestion_report_file $results/congestion.rpt
puts "eco: [llength $added] cells added, [llength $removed] removed, $touched nets to route"

set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
if {[catch {route_in_detail $results/route_drc.rpt {*}$route_args} message]} {
  puts "eco: detailed route stopped ($message), routing every signal net again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  route_in_detail $results/route_drc.rpt {*}$route_args
}
save_stage route
