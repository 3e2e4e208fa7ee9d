# Scan chains, stitched by location after the first global placement

set block [ord::get_db_block]

# Flops by clock
set domain_of [dict create]
set chain_clocks {}
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set members {}
  foreach cell [all_registers -clock $clock_name -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    if {[dict exists $domain_of [$inst getName]]} {
      error "scan flop [$inst getName] is clocked by [dict get $domain_of [$inst getName]] and $clock_name"
    }
    dict set domain_of [$inst getName] $clock_name
    dict set sta_cell_of [$inst getName] $cell
    lappend members $inst
  }
  if {[llength $members] > 0} {
    lappend chain_clocks $clock_name
    dict set flops_of $clock_name $members
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
    error "scan flop [$inst getName] has no clock"
  }
}

# Chain counts
# Every other clock gets one chain, since its flops are few, and the core clock
# takes every port left, so that no scan port is left unconnected. The port
# count is sized in the RTL for about scan_flops_per_chain flops a core chain.
set total_chains 0
foreach clock_name $chain_clocks {
  if {$clock_name ne "clk"} {
    dict set chains_of $clock_name 1
    incr total_chains
  }
}
dict set chains_of clk [expr {$scan_chain_ports - $total_chains}]
set total_chains $scan_chain_ports
set core_length [expr {[llength [dict get $flops_of clk]] / double([dict get $chains_of clk])}]
if {$core_length > 1.1 * $scan_flops_per_chain} {
  puts "scan: core chains of [format %.0f $core_length] flops, above the planned $scan_flops_per_chain"
}

proc inst_x {inst} { return [lindex [$inst getLocation] 0] }
proc inst_y {inst} { return [lindex [$inst getLocation] 1] }

# A flop whose data comes from a register of another clock is the first
# stage of a crossing, and must never end a chain.
proc crosses_clock {inst clock_name domain_of sta_cell_of} {
  set pin [get_pins -of_objects [dict get $sta_cell_of [$inst getName]] -filter "lib_pin_name == D"]
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[$start is_top_level_port]} { continue }
    set name [[sta::sta_to_db_inst [$start instance]] getName]
    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock_name} {
      return 1
    }
  }
  return 0
}

# Chains by location
# Each clock's flops are cut into columns of equal count, and each column
# runs north to south, from the scan inputs to the scan outputs.
set chains {}
foreach clock_name $chain_clocks {
  set count [dict get $chains_of $clock_name]
  set sorted [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $flops_of $clock_name]]
  set size [llength $sorted]
  for {set column 0} {$column < $count} {incr column} {
    set first [expr {($column * $size) / $count}]
    set last [expr {(($column + 1) * $size) / $count - 1}]
    set members [lsort -command {apply {{a b} {
      set dy [expr {[inst_y $b] - [inst_y $a]}]
      expr {$dy != 0 ? $dy : [inst_x $a] - [inst_x $b]}
    }}} [lrange $sorted $first $last]]
    for {set end [expr {[llength $members] - 1}]} {$end >= 0} {incr end -1} {
      if {![crosses_clock [lindex $members $end] $clock_name $domain_of $sta_cell_of]} { break }
    }
    if {$end < 0} {
      error "chain of $clock_name has only crossing stages"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
    set x_sum 0
    foreach inst $members { incr x_sum [inst_x $inst] }
    lappend chains [list [expr {$x_sum / [llength $members]}] $clock_name $members]
  }
}
set chains [lsort -integer -index 0 $chains]

# Ports
# The constraints time chain 0 on ring_clk, so the ring chain takes port 0
# and the core chains take the next ports, matched by x from west to east.
proc port_x {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  return $x
}
set core_indices {}
for {set index 0} {[llength $core_indices] < [dict get $chains_of clk]} {incr index} {
  if {$index ni [dict values $scan_fixed_ports]} { lappend core_indices $index }
}
set core_ports [lsort -command {apply {{a b} {expr {[port_x $a] - [port_x $b]}}}} \
  [lmap index $core_indices {$block findBTerm "scan_in\[$index\]"}]]
set port_of {}
foreach chain $chains {
  lassign $chain x clock_name members
  if {$clock_name eq "clk"} {
    regexp {\[(\d+)\]} [[lindex $core_ports 0] getName] -> index
    set core_ports [lrange $core_ports 1 end]
  } else {
    set index [dict get $scan_fixed_ports $clock_name]
  }
  lappend port_of $index
}

# Stitching
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set report [open $results/scan_chains.rpt w]
set order [open $results/scan_chains.txt w]
puts $report [format "%-5s %-9s %6s  %-13s %-13s %s" chain clock flops "scan in" "scan out" "last flop"]
set chain_index 0
foreach chain $chains port_index $port_of {
  lassign $chain x clock_name members
  set in_port [$block findBTerm "scan_in\[$port_index\]"]
  set out_port [$block findBTerm "scan_out\[$port_index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan port $port_index is missing" }

  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $in_net
  }
  set previous $in_net
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The port was tied low behind a port buffer; that buffer now takes the
  # chain's end, and a new one is made where the tie drove the port.
  set out_net [$out_port getNet]
  set driver {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set tie_insts {}
  if {$driver ne "" && [regexp {^(BUF|HB\d)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set tie_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $previous
      }
    }
  } else {
    set tie_net $out_net
    $out_port disconnect
    set out_net [odb::dbNet_create $block "[$out_port getName]_scan"]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port_index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $members end] getLocation] bx by
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set driver $buffer
  }
  if {$tie_net ne "NULL"} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts $report [format "%-5d %-9s %6d  %-13s %-13s %s" $port_index $clock_name [llength $members] \
    [$in_port getName] [$out_port getName] [[lindex $members end] getName]]
  puts $order "chain $port_index $clock_name [$in_port getName] [$out_port getName] [llength $members]"
  foreach inst $members {
    puts $order "  [$inst getName]"
  }
  incr chain_index
}
puts $report "Every stage is an SDFH with only QN, so each flop inverts the shifted data."
close $report
close $order
global_connect
puts "scan: $chain_index chains stitched, see $results/scan_chains.rpt"
