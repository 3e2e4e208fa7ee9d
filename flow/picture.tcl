# Layout picture from a DEF, run in openroad with QT_QPA_PLATFORM=offscreen

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]

# Supplies, signal nets, fill and the lower layers are hidden, so the picture
# shows the memories, the register file's region and the clock tree on M5 to
# M7, and stays small enough for the README.
set options {}
foreach hidden {Nets/Power Nets/Ground Nets/Signal Nets/Reset "Instances/Physical/Fill cell" Misc/Instances/Names
    Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M8 Layers/M9 Layers/V1 Layers/V2 Layers/V3 Layers/V4
    Layers/V7 Layers/V8} {
  lappend options -display_option [list $hidden false]
}

# Optional heat map: "Placement Density" or "Estimated Congestion (RUDY)"
if {[info exists ::env(HEAT_MAP)] && $::env(HEAT_MAP) ne ""} {
  lappend options -display_option [list "Heat Maps/$::env(HEAT_MAP)" true]
}

# Optional marks: each of MARK_0, MARK_1, ... holds name patterns of cells
# drawn in that highlight group's colour
for {set group 0} {[info exists ::env(MARK_$group)]} {incr group} {
  foreach pattern $::env(MARK_$group) {
    select -type Inst -name $pattern -highlight $group
  }
}

save_image -width $width {*}$options $::env(IMAGE)
