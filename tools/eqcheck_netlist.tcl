# Netlist of a placed database for the equivalence check, with the scan outputs taken off and without cells
# that carry no logic (taps, fill, decaps)

read_db $env(PLACED_ODB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $env(NETLIST_OUT)
