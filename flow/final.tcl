# Fill, final views and GDS

source [file join [file dirname [info script]] settings.tcl]
load_stage route {SS FF}

# Fill
filler_placement $fill_cells
global_connect
check_placement

save_stage final
write_verilog $results/final.v

# Timing on extracted wires, for the run record only; sign-off extracts its
# own. The extraction drops the router's patches, so it comes after the writes.
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $sdc_func
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay min -group_path_count 3 -format end
read_sdc $sdc_shift
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end

# GDS
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
exec klayout -zz -r [file join [file dirname [info script]] merge_gds.py] \
  -rd def_file=$results/final.def -rd gds_file=$results/final.gds -rd lyt=$layer_map \
  -rd lefs=[join $lefs { }] -rd cell_gds=[join $cell_gds { }] -rd allow_empty=$gds_allow_empty \
  >@ stdout 2>@ stderr
