# Own branch of the synchronized core reset to each gated output port

set block [ord::get_db_block]

proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
  }
  return [expr {$inputs == 1}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Walks back from a gate input through buffers and inverters to the
# synchronizer's flop, and gives the flop's output net and the inversions on
# the way, or nothing when the input comes from other logic.
proc reset_source {iterm} {
  global port_reset_flop
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[string match $port_reset_flop [$inst getName]]} {
      return [list $net $inversions]
    }
    set master [[$inst getMaster] getName]
    if {![single_input $inst] || ![regexp {^(BUF|INV|HB)} $master]} { return {} }
    if {[string match INV* $master]} { incr inversions }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  return {}
}

# Cells left without a load on the old branch are taken out.
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} { return }
    set driver [net_driver $net]
    if {$driver eq ""} { return }
    set inst [$driver getInst]
    if {![single_input $inst] || [string match $::port_reset_flop [$inst getName]]} { return }
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set next [$input getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set branch 0
foreach port_name $port_reset_branch {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "reset branch: no port $port_name" }

  # Port buffer, then the gate that takes the reset
  set gate ""
  set net [$bterm getNet]
  while {$gate eq ""} {
    set driver [net_driver $net]
    if {$driver eq ""} { error "reset branch: $port_name has no driver" }
    set inst [$driver getInst]
    if {[single_input $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { set net [$input getNet] }
      }
    } else {
      set gate $inst
    }
  }

  set done 0
  foreach input [$gate getITerms] {
    if {![$input isInputSignal]} { continue }
    set source [reset_source $input]
    if {[llength $source] == 0} { continue }
    lassign $source root inversions
    set old_net [$input getNet]
    set master_name [expr {$inversions % 2 ? $port_reset_inverter : $port_reset_buffer}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] port_reset_branch_$branch]
    set branch_net [odb::dbNet_create $block port_reset_branch_${branch}_net]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $root }
      if {[$iterm isOutputSignal]} { $iterm connect $branch_net }
    }
    $input disconnect
    $input connect $branch_net
    $cell setLocation {*}[$gate getLocation]
    $cell setPlacementStatus PLACED
    remove_unloaded $old_net
    puts "reset branch: $port_name gated by [$gate getName], now by $master_name from [$root getName]"
    incr branch
    set done 1
  }
  if {!$done} { error "reset branch: [$gate getName] at $port_name takes no synchronized reset" }
}
global_connect
