# Worst setup paths at SS of each timing group of the 1.2 GHz grade
#   DEF=build/posadas_clb_1200/pnr/cts.def SDC_FUNC=constraints/posadas_clb_1200_func.sdc \
#   [SPEF=...] openroad -no_init -no_splash -exit scripts/group_paths.tcl

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

foreach name {DEF SDC_FUNC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL group_paths: $name is not set or its file is missing"
    exit 1
  }
}
set paths_per_group [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 8}]

suppress_message STA 1212
suppress_message ORD 2011

read_libraries
read_def $::env(DEF)
set block [ord::get_db_block]

# A database without a clock tree is judged with ideal clocks.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
read_sdc $::env(SDC_FUNC)
set_layer_parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
puts "group_paths: [file tail $::env(DEF)], [expr {$::clock_tree_built ? "propagated" : "ideal"} ] clocks, $wires"

# Groups
# Each is {name from to}, where from and to are lists of register patterns
# (their D pins), pin:NAME or port:NAME entries, and an empty list leaves that end open. The hash's scale
# registers are reached both from the configuration and from each record, so
# both sources are listed apart.
set groups {
  {match {u_match*stationary_0* u_match*streamed_0* u_match*m0* u_match*m1*} {u_match*distance_1*}}
  {match_any {} {u_match*distance_1*}}
  {count_scan {} {u_count.scan_sum*}}
  {count_scan_memory {u_count.walk_word*} {pin:u_count_ram.u_ram/wdata_in*}}
  {count_memory_any {} {pin:u_count_ram.u_ram/wdata_in*}}
  {count_update {pin:u_count_ram.u_ram/rdata_out*} {pin:u_count_ram.u_ram/wdata_in*}}
  {pair_fifo {} {u_pair_out.g_fifo*count*}}
  {hash_scale_config {u_ring.*} {u_hash.scale_*}}
  {hash_scale_record {u_atom_in.*} {u_hash.scale_*}}
  {hash_scale_any {} {u_hash.scale_*}}
  {signature {} {u_count.crc_* u_count.middle_* u_count.upper_term* u_count.high_* u_count.*signature*}}
  {atom_ready {} {port:atom_ready}}
  {pair_out {} {port:pair_*}}
  {scan_out {} {port:scan_out*}}
  {atom_in {port:atom_*} {}}
  {pair_ready {port:pair_ready} {}}
  {bus_in {port:fr_in*} {}}
  {bus_out {} {port:fr_out*}}
  {ring {port:ring_in*} {}}
  {ring_out {} {port:ring_out*}}
}

proc objects {patterns side} {
  set found {}
  foreach pattern $patterns {
    if {[string match port:* $pattern]} {
      lappend found {*}[get_ports -quiet [string range $pattern 5 end]]
    } elseif {[string match pin:* $pattern]} {
      lappend found {*}[get_pins -quiet [string range $pattern 4 end]]
    } else {
      if {$side eq "to"} {
        lappend found {*}[get_pins -quiet $pattern/D]
      } else {
        lappend found {*}[get_cells -quiet $pattern]
      }
    }
  }
  return $found
}

proc plain {name} {
  return [regsub {\$_[A-Z0-9_]+_$} $name {}]
}

proc pin_name {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin direction] ne "" && [string first / $name] >= 0} {
    set cell [file dirname $name]
    return "[plain $cell]/[file tail $name]"
  }
  return $name
}

set missing 0
foreach group $groups {
  lassign $group name from to
  set args {}
  if {[llength $from]} {
    set objects [objects $from from]
    if {[llength $objects] == 0} {
      puts "FAIL group $name: nothing matches $from"
      incr missing
      continue
    }
    lappend args -from $objects
  }
  if {[llength $to]} {
    set objects [objects $to to]
    if {[llength $objects] == 0} {
      puts "FAIL group $name: nothing matches $to"
      incr missing
      continue
    }
    lappend args -to $objects
  }
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count $paths_per_group \
    -endpoint_path_count 2 -sort_by_slack]
  puts ""
  puts "group $name"
  if {[llength $paths] == 0} {
    puts "  no path"
    continue
  }
  foreach path $paths {
    set slack [expr {[get_property $path slack] * 1.0}]
    set start [pin_name [get_property $path startpoint]]
    set end [pin_name [get_property $path endpoint]]
    puts [format "  %8.1f  %-50s -> %s" $slack $start $end]
  }
}

# Whole design
puts ""
puts "worst endpoints"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "  %8.1f  %-50s -> %s" [get_property $path slack] [pin_name [get_property $path startpoint]] \
    [pin_name [get_property $path endpoint]]]
}
report_tns
report_wns
if {$missing} {
  exit 1
}
