# Delay of the scan_en tree to every scan enable at SS
#   DEF=build/eco/pnr/final.def SPEF=build/eco/pnr/final.spef SDC_FUNC=constraints/posadas_clb_func.sdc \
#   openroad -no_init -no_splash -exit scripts/scan_en_delay.tcl

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

proc fail {detail} {
  puts "FAIL scan_en_delay $detail"
  exit 1
}

foreach name {DEF SPEF SDC_FUNC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or its file is not readable"
  }
}

# The tester must see scan_en settled, SE setup included, a full shift cycle
# (10,000 ps) before it counts on the new value. We allow the block half of
# that cycle (5,000 ps) and leave the rest to the tester and the chip's wiring.
set shift_period 10000
set bound [expr {[info exists ::env(SCAN_EN_BOUND_PS)] ? $::env(SCAN_EN_BOUND_PS) : $shift_period / 2}]
if {![string is double -strict $bound] || $bound <= 0} {
  fail "SCAN_EN_BOUND_PS '$bound' is not a positive number"
}

suppress_message STA 1212
suppress_message ORD 2011

# Layout at SS
if {[catch {read_libraries} message]} { fail "libraries do not read: $message" }
if {[catch {read_def $::env(DEF)} message]} { fail "$::env(DEF) does not read: $message" }
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FUNC)} message]} { fail "$::env(SDC_FUNC) does not read: $message" }
if {[catch {read_spef $::env(SPEF)} message]} { fail "$::env(SPEF) does not read: $message" }
if {![llength [get_ports -quiet scan_en]]} { fail "the layout has no port scan_en" }

# scan_en free, from the constraints' driver
# Derates are taken off, as for release 1.1's figure, so that the two compare.
unset_case_analysis [get_ports scan_en]
unset_timing_derate
set_input_delay 0 -clock clk [get_ports scan_en]

# Scan enables
set flops [get_cells -quiet -filter "ref_name =~ SDFH*"]
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
set expected [expr {[llength $flops] + [llength $gates]}]
set enables [get_pins -quiet -of_objects [concat $flops $gates] -filter "lib_pin_name == SE"]
if {![llength $enables]} { fail "no SE pin of a scan flop or clock gate found" }

# A plain spare flop wired into a chain takes its scan input through an AO22
# whose selects (A1 on scan_en, B1 on its inverse) are its scan enables.
foreach flop [get_cells -quiet -filter "ref_name =~ DFFHQN*"] {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins [get_name $flop]/D]] -filter "direction == output"] {
    set mux [get_cells -of_objects $driver]
    if {![string match AO22* [get_property $mux ref_name]]} { continue }
    lappend enables {*}[get_pins [get_name $mux]/A1] {*}[get_pins [get_name $mux]/B1]
    incr expected 2
  }
}

# Walk the tree from the port through every one-input cell (buffers,
# inverters and hold buffers)
set loads {}
set drivers [list scan_en]
set nets [get_nets -quiet scan_en]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend drivers [get_full_name $output]
      lappend nets {*}[get_nets -quiet -of_objects $output]
    } else {
      dict set loads [get_full_name $pin] 1
    }
  }
}

# A net that the SPEF misses would be timed without its wire, so every driver
# in the tree must carry parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {[string trim $line] in $drivers} { lappend unannotated [string trim $line] }
}

# Latest arrival and worst setup
set reached 0
set latest -1.0
set latest_pin ""
set setup -1.0
set setup_pin ""
foreach pin $enables {
  set name [get_full_name $pin]
  if {![dict exists $loads $name]} { continue }
  set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
  incr reached
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {[get_property $pin lib_pin_name] ne "SE"} { continue }
  set instance [get_name [get_cells -of_objects $pin]]
  foreach edge [get_timing_edges -from [get_pins $instance/CLK] -to $pin] {
    if {![regexp { setup} [get_full_name $edge]]} { continue }
    foreach property {delay_max_rise delay_max_fall} {
      set value [get_property $edge $property]
      if {[string is double -strict $value] && $value > $setup} {
        set setup $value
        set setup_pin $name
      }
    }
  }
}

puts [format "scan_en_delay: %s, %d scan flops and %d clock gates, %d SE pins, %d reached from scan_en" \
  $::env(DEF) [llength $flops] [llength $gates] [llength $enables] $reached]
puts [format "scan_en_delay: latest arrival %.1f ps at %s, worst SE setup %.1f ps at %s, no derate" \
  $latest $latest_pin $setup $setup_pin]
if {[llength $unannotated]} {
  puts "scan_en_delay: [llength $unannotated] drivers of the tree without parasitics ([join [lrange $unannotated 0 3] {, }])"
}

set total [expr {$latest + $setup}]
set detail [format "%.1f ps (arrival %.1f + setup %.1f) over %d of %d scan enables, bound %.0f ps" \
  $total $latest $setup $reached $expected $bound]
if {$reached == 0 || $setup < 0} { fail "$detail, no timed SE pin" }
if {$reached < $expected} { fail "$detail, [expr {$expected - $reached}] scan enables not reached" }
if {[llength $unannotated]} { fail "$detail, tree drivers without parasitics" }
if {$total > $bound} { fail $detail }
puts "PASS scan_en_delay $detail"
