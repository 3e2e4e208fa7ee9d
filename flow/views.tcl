# Hand-off views of the final layout

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set views $::env(VIEWS)
set corner $::env(CORNER)
set ::clock_tree_built 1

# Timing model and parasitics of one corner
if {$corner ne ""} {
  read_libraries [list $corner]
  read_db $results/final.odb
  set corner_name [string tolower $corner]

  # A timing model counts the input ports' driving cell into every arc from
  # them, which the top's own drivers then count again. The model is written
  # from a copy of the constraints without set_driving_cell.
  set copies $views/constraints_$corner_name
  file mkdir $copies
  foreach file [glob [file join [file dirname $sdc_func] *.sdc]] {
    set input [open $file]
    set output [open [file join $copies [file tail $file]] w]
    while {[gets $input line] >= 0} {
      if {![regexp {^\s*set_driving_cell\M} $line]} { puts $output $line }
    }
    close $input
    close $output
  }
  read_sdc [file join $copies [file tail $sdc_func]]
  set_layer_parasitics

  # The kit has one set of RC rules, so both corners take the final SPEF.
  read_spef -corner $corner_name $results/final.spef
  file copy -force $results/final.spef $views/${design}_$corner.spef

  write_timing_model -corner $corner_name -library_name ${design}_$corner $views/${design}_$corner.lib
  report_worst_slack -max
  report_worst_slack -min
  exit
}

# Abstract, netlist and constraints
read_libraries
read_db $results/final.odb
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells $fill_cells $views/$design.v
foreach mode {func shift} {
  read_sdc [set sdc_$mode]
  write_sdc $views/${design}_$mode.sdc
}
