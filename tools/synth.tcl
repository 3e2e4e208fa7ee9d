# gatesyn script for posadas_clb, run by tools/flow.mk

set out_dir $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# Libraries, SS corner
# LVT comes first and alone brings the sequential cells, so every flop and clock gate is LVT. SLVT adds only
# combinational cells. The memory views come last because the first library sets the time unit (ps).
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_nldm_*.lib.gz]
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_SLVT_SS_nldm_*.lib.gz]
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib]

# Barred cells
# DFFHQx4 and the falling-edge flops have no scan twin, and every flop is swapped to SDFH after the floorplan.
# Scan flops come in by that swap only. The smallest drive strengths (xp) are barred as in the kit's own flow.
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICG*DC_* *x1p*_ASAP7* *xp*_ASAP7*}

# Design
# MATCH_UNITS may be set for a sizing trial; the hand-off netlist takes the RTL's own value.
set parameters {}
if {[info exists env(MATCH_UNITS)] && $env(MATCH_UNITS) ne ""} {
    lappend parameters -parameter MATCH_UNITS=$env(MATCH_UNITS)
}
read_rtl -top posadas_clb {*}$parameters {*}$env(RTL_FILES)

# Registers
# Sign-off follows registers by name from the RTL, so none may be merged, dropped as constant or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules so that every cell carries its unit's path
set_keep_hierarchy posadas_atom_in posadas_hash posadas_count posadas_scatter posadas_range posadas_stream \
    posadas_srf posadas_match posadas_pair_out posadas_fr posadas_ring

# Constraints, functional mode
read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# An ICG whose enable is constant would otherwise be removed, and every instantiated gate must reach layout.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTH_PROVABLE leaves out the rewrites that the equivalence proof cannot follow without hints.
set synth_options {}
if {[info exists env(SYNTH_PROVABLE)] && $env(SYNTH_PROVABLE) eq "1"} {
    lappend synth_options -provable
}
synthesize -stages $out_dir/stages {*}$synth_options
write_netlist -flat -paths $out_dir/posadas_clb.v

# Reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/paths.rpt
report_checks -path_count 5 >> $out_dir/paths.rpt
report_check_types > $out_dir/electrical.rpt

# Logic cells by unit
# Buffers, tie cells and macros are left out, as in sign-off's count of logic cells.
set counts [dict create]
set flops 0
set slvt 0
set standard 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} continue
    incr standard
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[get_property $cell is_buffer] || [string match TIE* $master]} continue
    if {[string match DFF* $master]} {
        incr flops
    }
    set unit top
    regexp {^(u_[a-z_]+)} [get_full_name $cell] -> unit
    dict incr counts $unit
}

set report [open $out_dir/units.rpt w]
puts $report [format "%-16s %8s" unit cells]
set logic 0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-16s %8d" $unit [dict get $counts $unit]]
    incr logic [dict get $counts $unit]
}
puts $report [format "%-16s %8d" "logic cells" $logic]
puts $report [format "%-16s %8d" flops $flops]
puts $report [format "%-16s %8d" "standard cells" $standard]
puts $report [format "%-16s %8.1f%%" "SLVT share" [expr {$standard ? 100.0 * $slvt / $standard : 0}]]
puts $report [format "%-16s %8.1f um2" area $area]
close $report
