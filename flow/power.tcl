# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set power_block [ord::get_db_block]
set power_core [$power_block getCoreArea]
set power_core_x0 [ord::dbu_to_microns [$power_core xMin]]

# M9 over the count memory
# The count memory draws the most current for its area, so the M9 pair
# nearest it is centred on the macro, VDD half a pair pitch west of VSS.
set count_box ""
foreach inst [$power_block getInsts] {
  if {[[$inst getMaster] getName] eq $count_ram_master} { set count_box [$inst getBBox] }
}
if {$count_box eq ""} { error "power: no $count_ram_master in the design" }
lassign $m9_strap m9_width m9_spacing m9_pitch
set count_centre [expr {([ord::dbu_to_microns [$count_box xMin]] + [ord::dbu_to_microns [$count_box xMax]]) / 2}]
set m9_first [expr {$count_centre - $power_core_x0 - ($m9_width + $m9_spacing) / 2 - $m9_width / 2}]
set m9_offset [expr {fmod($m9_first, $m9_pitch)}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8} {
  lassign [set [string tolower $layer]_strap] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M5 in the bus columns
# The bus registers and the port buffers of fr_in and fr_out toggle on every
# cycle and sit in the columns beside the bank row, along the die edges. Their
# rails get a second M5 pair half a pitch from each core pair, so no rail there
# runs more than a quarter pitch to a strap.
lassign $m5_strap width spacing pitch offset
foreach name {bus_west_region bus_east_region} {
  set region [$power_block findRegion $name]
  if {$region eq "NULL"} { error "power: no region $name" }
  set box [lindex [$region getBoundaries] 0]
  set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $power_core_x0}]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] - $power_core_x0}]
  set first [expr {$offset + $pitch / 2 + ceil(($x0 - $offset - $pitch / 2) / $pitch) * $pitch}]
  set count [expr {int(floor(($x1 - $first) / $pitch)) + 1}]
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $first \
    -number_of_straps $count
}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
  -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Memory grids
# The memories have their supply on M4 stripes only. Each gets M5 straps
# across its pins and M7 stitches over them, on the same pitch and offset so
# that the current drops straight down from M8 without running along M6.
foreach {grid master} [list banks $bank_master count $count_ram_master] {
  define_pdn_grid -name $grid -macro -cells $master -voltage_domains CORE \
    -halo [list $macro_grid_halo $macro_grid_halo]
  foreach layer {M5 M7} {
    lassign [set ${grid}_[string tolower $layer]_strap] width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen
