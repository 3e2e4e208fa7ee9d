# Block timing model against the neighbours' side of the port budgets
#   MODEL=build/posadas_clb/views/posadas_clb_SS.lib CORNER=SS SDC_FUNC=constraints/posadas_clb_func.sdc \
#   WORK=build/posadas_clb/model_check sta -no_init -no_splash -exit scripts/check_model.tcl

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

set failures 0
proc result {ok item detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %-9s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

foreach name {MODEL CORNER SDC_FUNC WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result 0 inputs "$name is not set"
    exit 1
  }
}
set model $::env(MODEL)
set corner $::env(CORNER)

# Model
if {![file readable $model]} {
  result 0 model "$model is missing or unreadable"
  exit 1
}
if {[catch {read_liberty $model} message]} {
  result 0 model "$model does not read: $message"
  exit 1
}
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
  result 0 model "$model holds no cell $design"
  exit 1
}

if {![string match ${design}_$corner/* [get_full_name $cell]]} {
  result 0 model "[get_full_name $cell] is not the $corner model"
  exit 1
}

# Port drivers come from the kit, and the constraints derate the memories by name.
set driver_libs [glob -nocomplain $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*]
if {![llength $driver_libs]} {
  result 0 drivers "the kit has no $corner library for the port drivers"
  exit 1
}
foreach lib [concat $driver_libs $macro_libs] {
  read_liberty $lib
}

# Wrapper with the block's own port names, so the constraints apply unchanged
set singles {}
set buses {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  if {[$pin is_bus]} continue
  set name [$pin name]
  set direction [get_property $pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
    dict set buses $bus direction $direction
    if {![dict exists $buses $bus width] || [dict get $buses $bus width] <= $index} {
      dict set buses $bus width [expr {$index + 1}]
    }
  } else {
    dict set singles $name $direction
  }
}
set names {}
set declarations {}
dict for {name direction} $singles {
  lappend names $name
  lappend declarations "  $direction $name;"
}
dict for {name bus} $buses {
  lappend names $name
  lappend declarations "  [dict get $bus direction] \[[expr {[dict get $bus width] - 1}]:0\] $name;"
}
file mkdir $::env(WORK)
set wrapper [file join $::env(WORK) ${design}_wrapper_$corner.v]
set output [open $wrapper w]
puts $output "module ${design}_wrapper ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  $design block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design ${design}_wrapper

# Budgets, uncertainties and derates as the block's own constraints set them
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Neighbours' clock
# The chip's tree balances the neighbours' registers with the block's own, so each edge reaches the block's clock
# pin one insertion delay early. The model gives the tree's earliest and latest register, and we take the midpoint
# for the mean arrival that the budgets count from. The model's arcs carry no derate, so the 5% of the constraints
# is put on this delay instead, early for capture and late for launch.
set insertions {}
foreach clock {clk ring_clk} {
  with_output_to_variable report [list report_clock_latency -clock [get_clocks $clock] -include_internal_latency]
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+internal clock latency} $report -> earliest latest]} {
    result 0 insertion "the model gives no clock tree delay for $clock"
    exit 1
  }
  set insertion [expr {($earliest + $latest) / 2}]
  set_clock_latency -min [expr {-1.05 * $insertion}] [get_pins block/$clock]
  set_clock_latency -max [expr {-0.95 * $insertion}] [get_pins block/$clock]
  lappend insertions [format "%s %.1f ps (%.1f to %.1f)" $clock $insertion $earliest $latest]
}
puts "[get_full_name $cell], insertion [join $insertions {, }]"

# Port groups
set groups {
  "atom in"  {atom_valid atom_data[*] atom_last atom_scatter atom_ready}
  "pair out" {pair_ready pair_valid pair_data[*] pair_mask[*] pair_last}
  "bus in"   {fr_in[*]}
  "bus out"  {fr_out[*]}
  "ring in"  {ring_in[*]}
  "ring out" {ring_out[*]}
  "scan"     {scan_in[*] scan_out[*]}
}
dict for {group patterns} $groups {
  set ports [get_ports -quiet $patterns]
  set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
  set worst {}
  set faults {}
  foreach delay {max min} {
    set timed {}
    # A new search frees the paths of the last one, so each is read before the next.
    foreach {side list role} [list -from $inputs startpoint -to $outputs endpoint] {
      if {![llength $list]} continue
      foreach end [find_timing_paths $side $list -path_delay $delay -group_path_count 10000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          lappend faults "unparsed slack '$slack'"
          continue
        }
        if {![dict exists $worst $delay] || $slack < [dict get $worst $delay]} { dict set worst $delay $slack }
        dict set timed [get_full_name [get_property $end $role]] 1
      }
    }
    set missing [lmap port $ports {expr {[dict exists $timed [get_full_name $port]] ? [continue] : [get_full_name $port]}}]
    if {[llength $missing]} {
      lappend faults "[llength $missing] port(s) without a [expr {$delay eq "max" ? "setup" : "hold"}] arc ([join [lrange $missing 0 3] {, }])"
    }
  }
  set setup [expr {[dict exists $worst max] ? [format "%+.1f ps" [dict get $worst max]] : "none"}]
  set hold [expr {[dict exists $worst min] ? [format "%+.1f ps" [dict get $worst min]] : "none"}]
  set ok [expr {[llength $ports] > 0 && [llength $faults] == 0 && [dict size $worst] == 2
    && [dict get $worst max] >= 0 && [dict get $worst min] >= 0}]
  if {![llength $ports]} { lappend faults "no ports" }
  result $ok $group "[llength $ports] ports, setup $setup, hold $hold[expr {[llength $faults] ? ", [join $faults {, }]" : ""}]"
}

if {$failures > 0} {
  puts "check_model: $failures group(s) failed at $corner"
  exit 1
}
puts "check_model: all groups pass at $corner"
