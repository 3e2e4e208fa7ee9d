# Final views and GDS of a metal-only ECO, whose fill stays as it was

source [file join [file dirname [info script]] settings.tcl]
load_stage route {SS FF}
check_placement

save_stage final
write_verilog $results/final.v

# Extraction
# The extraction drops the router's patches, so it comes after the writes.
# The kit has one set of RC rules, and the one SPEF serves both corners.
# A short or an open left by the router stops the extraction here.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef

# Timing on extracted wires, for the run record
# Each corner takes the SPEF on its own, after the mode's constraints, since
# a load set after read_spef is not timed until the file is read again.
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc [set sdc_$mode]
  foreach corner {ss ff} {
    read_spef -corner $corner $results/final.spef
  }
  foreach corner {ss ff} {
    puts "final: mode $mode, corner $corner"
    report_check_types -corner $corner -max_delay -min_delay -recovery -removal -digits 2
  }
  puts "final: mode $mode, worst over both corners"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -group_path_count 3 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

# Paths through the spare cells in use, in the functional mode
read_sdc $sdc_func
foreach corner {ss ff} {
  read_spef -corner $corner $results/final.spef
}
set record [open $results/metal_changes.txt]
while {[gets $record line] >= 0} {
  if {![regexp {^spare (\S+) } $line -> spare]} { continue }
  set pins [get_pins -quiet $spare/*]
  if {![llength $pins]} { continue }
  puts "final: paths through $spare"
  report_checks -path_delay max -corner ss -through [get_pins $spare/*] -format end
  report_checks -path_delay min -corner ff -through [get_pins $spare/*] -format end
}
close $record

# GDS
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
exec klayout -zz -r [file join [file dirname [info script]] merge_gds.py] \
  -rd def_file=$results/final.def -rd gds_file=$results/final.gds -rd lyt=$layer_map \
  -rd lefs=[join $lefs { }] -rd cell_gds=[join $cell_gds { }] -rd allow_empty=$gds_allow_empty \
  >@ stdout 2>@ stderr
