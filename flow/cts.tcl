# Clock tree and timing repair at both corners

source [file join [file dirname [info script]] settings.tcl]
load_stage place {SS FF}
set block [ord::get_db_block]

# The platform's clock wire estimate is for a thin layer; the tree runs on M5.
set_wire_rc -clock -layer $clock_wire_layer

# Memory clock pins off the tree
# The tree builder would put the memories on a macro tree of their own and
# clock them well before the flops, so their clock pins are taken off here.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![is_block $inst]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend memory_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_enable -repair_clock_nets

# Leaves of a clock tree
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [string match clkbuf* $name] &&
          ![string match clkbuf_macro* $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
        incr buffers
      }
    }
    if {$buffers == 0} { lappend leaves $net }
  }
  return $leaves
}

# Each memory gets a buffer of its own beside the leaf driver nearest its
# clock pin, fed from that leaf. A memory clock pin loads as much as thirty
# flops, so on a shared leaf it slows the edge at every register there. The
# feed is chosen again once the tree is timed (below).
set memory_pins_of [dict create]
foreach entry $memory_clock_pins {
  lassign $entry iterm root
  dict lappend memory_pins_of [[$iterm getInst] getName] $iterm
  dict set root_of [[$iterm getInst] getName] $root
}
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers 0
set macro_feeds {}
dict for {name iterms} $memory_pins_of {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf [tree_leaves [dict get $root_of $name]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} { continue }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  set leaf [$best getNet]
  set feed [[$best getInst] findITerm A]
  if {$feed eq "NULL" || [$feed getNet] eq "NULL"} {
    error "cts: leaf driver [[$best getInst] getName] has no input net"
  }
  set feed_net [$feed getNet]
  incr macro_buffers
  set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$macro_buffers"]
  set net [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  lappend macro_feeds [$buffer getName] $feed_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lassign [[$best getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s on %s, leaf driver %.1f um from the pin" $name [$buffer getName] \
    [$leaf getName] [ord::dbu_to_microns $best_distance]]
}
global_connect

# Constraints again with the tree built, so port budgets follow it
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# Memory clock feeds
# Behind its own buffer on a leaf, a memory takes its edge one buffer after
# the leaf's registers, 50 to 68 ps after their mean at SS, which costs hold
# at its inputs. Fed from the leaf driver's own input it comes one buffer
# earlier, which suits most memories, but where that input is a trunk net it
# comes 50 ps early. Each memory buffer therefore takes whichever of the two
# nets brings its edge nearer the registers' mean.
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set register_mean [expr {$total / $count}]
foreach {buffer_name feed_net} $macro_feeds {
  set input [[$block findInst $buffer_name] findITerm A]
  set leaf [$input getNet]
  set on_leaf [get_property [get_pins $buffer_name/Y] arrival_max_rise]
  $input disconnect
  $input connect $feed_net
  estimate_parasitics -placement
  set on_feed [get_property [get_pins $buffer_name/Y] arrival_max_rise]
  set chosen $feed_net
  if {abs($on_feed - $register_mean) >= abs($on_leaf - $register_mean)} {
    $input disconnect
    $input connect $leaf
    estimate_parasitics -placement
    set chosen $leaf
  }
  puts [format "cts: %s on %s (edge %.1f ps on the leaf, %.1f ps on its driver's input, registers' mean %.1f ps)" \
    $buffer_name [$chosen getName] $on_leaf $on_feed $register_mean]
}
report_clock_skew
report_clock_latency

# Setup at SS, hold at FF
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

# Hold in scan shift
# The functional constraints hold scan_en low, so the scan paths get their
# hold repair under the shift constraints, then the functional ones return.
read_sdc $sdc_shift
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc_func
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage cts
