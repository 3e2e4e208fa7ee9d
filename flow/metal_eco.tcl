# Metal-only ECO: spare cells of a released layout wired to new logic

source [file join [file dirname [info script]] settings.tcl]
load_stage start {SS FF}
set block [ord::get_db_block]
set ::clock_tree_built 1

proc plain {name} { return [string map {\\ {}} $name] }
proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {
    list [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]
  }] [lmap bterm [$net getBTerms] { list PORT [$bterm getName] }]]]
}
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance_um {a b} {
  lassign [inst_point $a] ax ay
  lassign [inst_point $b] bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Start
set start_cells [dict create]
set inst_of [dict create]
set register_of [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set inst_of $name $inst
  dict set start_cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} { dict set register_of $base $inst }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set start_nets [$net getName] [net_pins $net]
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}

foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# References
# INSTANCE/PIN names a start pin (a register by its RTL name), tie the spare's
# own tie net, leaf:GATE the leaf of that clock gate's tree nearest the spare,
# se the scan enable of the nearest scan flop, and any other word a new net.
proc find_inst {name} {
  global inst_of register_of
  if {[dict exists $inst_of $name]} { return [dict get $inst_of $name] }
  if {[dict exists $register_of $name]} { return [dict get $register_of $name] }
  error "metal: no instance $name"
}
proc pin_of {reference} {
  set slash [string last / $reference]
  set inst [find_inst [string range $reference 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "metal: no pin $reference" }
  return $iterm
}
proc gate_leaves {gate} {
  set leaves {}
  set pending [list [[pin_of $gate/GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && $net ni $leaves} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "metal: net [$net getName] has no driver"
}
set new_nets {}
proc reference_net {spare reference} {
  global block start_nets new_nets scan_flops
  if {$reference eq "tie"} {
    regexp {^spare_(c\d+)_} [$spare getName] -> cluster
    return [$block findNet spare_${cluster}_low]
  }
  if {[string match leaf:* $reference]} {
    set best ""
    foreach net [gate_leaves [string range $reference 5 end]] {
      set distance [distance_um $spare [net_driver $net]]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "metal: no leaf under $reference" }
    return $best
  }
  if {$reference eq "se"} {
    set best ""
    foreach flop $scan_flops {
      set distance [distance_um $spare $flop]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    return [[$best findITerm SE] getNet]
  }
  if {[string first / $reference] >= 0} {
    set iterm [pin_of $reference]
    set net [$iterm getNet]
    # A spare's output has no net until it is first used.
    if {$net eq "NULL" && [string match spare_* [[$iterm getInst] getName]] && [$iterm isOutputSignal]} {
      set net [odb::dbNet_create $block [string map {/ _} $reference]]
      lappend new_nets [$net getName]
      $iterm connect $net
    }
    if {$net eq "NULL"} { error "metal: $reference is not connected" }
    return $net
  }
  set net [$block findNet $reference]
  if {$net ne "NULL"} {
    if {[dict exists $start_nets $reference]} { error "metal: $reference is a start net, name its pin instead" }
    return $net
  }
  lappend new_nets $reference
  return [odb::dbNet_create $block $reference]
}

# A spare is free while its inputs sit on its tie net and its output reaches
# at most a scan input, through hold buffers or not.
proc scan_only {spare net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} { continue }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { scan_only $spare [$output getNet] }
      }
      continue
    }
    error "metal: [$spare getName] already drives [$inst getName]"
  }
}
proc check_free {spare} {
  regexp {^spare_(c\d+)_} [$spare getName] -> cluster
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isOutputSignal]} {
      scan_only $spare $net
    } elseif {[[$iterm getMTerm] getName] in {D A A1 A2 B B1 B2} && [$net getName] ne "spare_${cluster}_low"} {
      error "metal: [$spare getName] input [[$iterm getMTerm] getName] is already in use"
    }
  }
}

# Scan chains of the start
set chains {}
set file [open $::env(METAL_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain } $line]} {
    lappend chains [list $line {}]
  } elseif {[string trim $line] ne ""} {
    lset chains end 1 [concat [lindex $chains end 1] [list [plain [string trim $line]]]]
  }
}
close $file
proc chain_position {name} {
  global chains
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set position [lsearch -exact [lindex $chains $index 1] $name]
    if {$position >= 0} { return [list $index $position] }
  }
  error "metal: $name is in no chain"
}
# The scan input of the flop after position, or the scan_out port's net at the end
proc scan_successor {index position} {
  global chains block
  set members [lindex $chains $index 1]
  if {$position + 1 < [llength $members]} {
    return [[find_inst [lindex $members [expr {$position + 1}]]] findITerm SI]
  }
  return ""
}

# Start cells and spares may be dont-touch, which also bars rewiring, so the
# flag is lifted for the edits and set again after them.
set touch_held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend touch_held $inst
    $inst setDoNotTouch 0
  }
}

# Map
set used {}
set edits {}
set file [open $::env(METAL_MAP)]
while {[gets $file line] >= 0} {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} { continue }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    cell {
      set spare [find_inst [lindex $fields 1]]
      if {![string match spare_* [$spare getName]]} { error "metal: [$spare getName] is not a spare" }
      check_free $spare
      foreach connection [lrange $fields 2 end] {
        lassign [split $connection =] pin reference
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "metal: [$spare getName] has no pin $pin" }
        set net [reference_net $spare $reference]
        $iterm disconnect
        $iterm connect $net
        lappend edits "[$spare getName]/$pin [$net getName]"
      }
      lappend used $spare
    }
    rewire {
      lassign $fields kind pin reference
      set iterm [pin_of $pin]
      set net [reference_net [$iterm getInst] $reference]
      $iterm disconnect
      $iterm connect $net
      lappend edits "$pin [$net getName]"
    }
    scan {
      # scan insert SPARE after FLOP via PIN, or scan remove SPARE
      set spare [find_inst [lindex $fields 2]]
      set spare_name [plain [$spare getName]]
      if {[lindex $fields 1] eq "remove"} {
        # The link's start loads (the next flop's SI, or the hold buffers in
        # front of it) move to the spare's scan input, so the closed link
        # keeps its hold delay.
        lassign [chain_position $spare_name] index position
        if {[scan_successor $index $position] eq ""} { error "metal: $spare_name ends its chain" }
        set before [[$spare findITerm SI] getNet]
        set output [[$spare findITerm QN] getNet]
        set moved 0
        foreach iterm [$output getITerms] {
          if {![$iterm isInputSignal]} { continue }
          set pin [list [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
          if {$pin ni [dict get $start_nets [$output getName]]} { continue }
          $iterm disconnect
          $iterm connect $before
          incr moved
        }
        if {$moved == 0} { error "metal: $spare_name drives no link of its chain" }
        [$spare findITerm SI] disconnect
        lset chains $index 1 [lreplace [lindex $chains $index 1] $position $position]
        lappend edits "scan remove $spare_name"
      } elseif {[lindex $fields 1] eq "insert" && [lindex $fields 3] eq "after" && [lindex $fields 5] eq "via"} {
        set previous [plain [[find_inst [lindex $fields 4]] getName]]
        lassign [chain_position $previous] index position
        set next [scan_successor $index $position]
        if {$next eq ""} { error "metal: $previous ends its chain" }
        set scan_input [pin_of [lindex $fields 6]]
        $scan_input disconnect
        $scan_input connect [$next getNet]
        set output [$spare findITerm QN]
        if {[$output getNet] eq "NULL"} {
          set net [odb::dbNet_create $block "${spare_name}_scan"]
          lappend new_nets [$net getName]
          $output connect $net
        }
        $next disconnect
        $next connect [$output getNet]
        lset chains $index 1 [linsert [lindex $chains $index 1] [expr {$position + 1}] $spare_name]
        lappend edits "scan insert $spare_name after $previous"
      } else {
        error "metal: cannot read '$line'"
      }
    }
    default { error "metal: cannot read '$line'" }
  }
}
close $file
foreach inst $touch_held {
  $inst setDoNotTouch 1
}
puts "metal: [llength $used] spare cells used, [llength $new_nets] new nets, [llength $edits] edits"

# Nothing but wiring may differ from the start.
set faults {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $start_cells $name]} { lappend faults "added $name"; continue }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $start_cells $name]} { lappend faults "changed $name" }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { lappend faults "cell count differs" }
if {[llength $faults]} { error "metal: [join $faults {, }]" }

# Scan order
set order [open $results/scan_chains.txt w]
foreach chain $chains {
  lassign $chain header members
  lassign [regexp -all -inline {\S+} $header] word port clock in_port out_port count
  puts $order "chain $port $clock $in_port $out_port [llength $members]"
  foreach name $members { puts $order "  $name" }
}
close $order

# Spares used and left, by cluster
set spare_report [open $results/spares_used.txt w]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
    dict lappend clusters $cluster $kind
  }
}
set used_names [lmap spare $used { $spare getName }]
foreach cluster [lsort [dict keys $clusters]] {
  set taken {}
  set left {}
  foreach kind [dict get $clusters $cluster] {
    if {"spare_${cluster}_$kind" in $used_names} { lappend taken $kind } elseif {$kind ne "tie"} { lappend left $kind }
  }
  puts $spare_report "$cluster used [expr {[llength $taken] ? [join $taken ,] : "-"}] left [join $left ,]"
}
close $spare_report

# Each used spare and the farthest cell it now connects to, clock and scan enable aside
set record [open $results/metal_changes.txt w]
foreach entry $edits { puts $record "edit $entry" }
foreach spare $used {
  set farthest 0.0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match spare_*_low [$net getName]]} { continue }
    if {[[$iterm getMTerm] getName] in {CLK SE}} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $spare} { set farthest [expr {max($farthest, [distance_um $spare [$other getInst]])}] }
    }
  }
  puts $record [format "spare %s %s farthest %.1f um" [$spare getName] [[$spare getMaster] getName] $farthest]
}

# Routing of the changed nets
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
foreach name $changed { puts $record "net $name" }
close $record

# A changed net with a driver must still have a load.
set unloaded {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set drivers 0
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {$drivers > 0 && $loads == 0} { lappend unloaded $name }
}
if {[llength $unloaded]} { error "metal: changed nets left without a load: [join $unloaded {, }]" }
puts "metal: [llength $changed] nets to route"
global_route -end_incremental -congestion_report_file $results/congestion.rpt

set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
set left [route_in_detail $results/route_drc.rpt {*}$route_args]
if {$left > 0} { error "metal: $left nets still named in the router's report" }
save_stage route
