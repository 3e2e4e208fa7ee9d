# Checks on the globally placed design, run under --no-guess and --run-record

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_*.lib*] {
    read_liberty $file
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $env(PLACED_ODB)

# Constraints of one mode
read_sdc $env(CHECK_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
check_setup -verbose

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
    if {![string match BLOCK* [[$inst getMaster] getType]]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach fault $faults {
    puts "macro fault: $fault"
}
if {[llength $faults]} {
    check_run -note [list macros fail "[llength $faults] macro fault(s), first: [lindex $faults 0]"]
} else {
    check_run -note [list macros pass "[expr {[llength $boxes] / 2}] macros fixed, inside the core and apart"]
}

# Supplies
# Cells after global placement do not sit on the rails yet, so the grid is checked as at the floorplan.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
        check_run -note [list supply_[$net getName] fail "[$net getName] is not whole: $message"]
    } else {
        check_run -note [list supply_[$net getName] pass "all shapes of [$net getName] are connected"]
    }
}

check_run -last {clocked timed}
