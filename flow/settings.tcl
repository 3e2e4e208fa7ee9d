# Layout settings of posadas_clb, by stage

# Kit and inputs
set design posadas_clb
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeregfile_128x64.lef]
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib]

set vt_flavors {LVT SLVT}
set cell_groups {AO INVBUF OA SIMPLE SEQ}

foreach {name variable} {RESULTS results NETLIST netlist SDC_FUNC sdc_func SDC_SHIFT sdc_shift} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Repair never picks these. DFFHQx4 has no scan twin, and the odd drive
# strengths have poor pin access on the 7.5-track rows.
set dont_use_cells {DFFHQx4_* *x1p*_ASAP7* *xp33_ASAP7* SDFL* DFFL* DHL* DLL* ICGx*DC_*}

# Floorplan
set target_utilization 0.46
set aspect_ratio 1.6
set site asap7sc7p5t
set core_margin 2.16
# The outline was fixed at RTL freeze (51,030 logic cells at 46%), and later
# changes to the RTL keep it.
set frozen_die {230.904 144.180}
set row_height 0.27
set site_width 0.054

# Bands, as shares of the core height counted from the north edge
set bank_row_top 0.28
set bank_row_bottom 0.62
set match_band_bottom 0.88

# Bank row: four face-to-face pairs, pin edges facing a channel
set bank_master fakeram_256x64
set count_ram_master fakeregfile_128x64
set bank_channel 10.0
set bank_pair_gap 3.78
set macro_halo 1.08
set count_ram_pin_edge 0.40
set count_ram_pin_depth 0.024

# Force-return bus columns beside the bank row
set bus_first_pattern u_fr.first_stage*
set bus_second_pattern u_fr.fr_out*
set bus_region_type INCLUSIVE

# Register file fence, centred under the bank row in the match band
set srf_pattern u_srf.*
set srf_density 0.65
set srf_height_share 0.80
set srf_region_type EXCLUSIVE

# Pins: shares of the edge length
set atom_span {0.04 0.42}
set clock_span {0.44 0.56}
set ring_span {0.60 0.96}
set pair_span {0.30 0.70}
set vertical_pin_layer M5
set horizontal_pin_layer M6
set bus_pin_depth 0.035
set bus_pin_width 0.032
# Bus pins on every other track, as the pin placer spaces the rest
set bus_track_step 2

# Routing layers
# The specification allows M1 to M7 for signals, but the router does not see
# the cells' V0 cuts. An M1 jog that it draws across a pin over a V0 widens
# the metal there and breaks V0.M1.AUX.3, which its own check never reports,
# so signals start on M2 and reach M1 only through the pins' vias.
set signal_layers M2-M7
set clock_layers M3-M7

# Tap cells
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0

# Power grid
# Straps are {width spacing pitch offset} in um, the pitch being that of one
# net. The sizes are derived in the plan's power grid section from the drop
# budget of release 1.0.
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.30}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.288 0.352 10.8 2.0}
set m8_strap {1.6 1.1 5.4 0.5}
set m9_strap {1.6 3.8 10.8}

# Memory grids: M5 over the M4 pins and M7 stitches on the same pitch and
# offset, so that the current drops straight down from M8 through the core's
# M6 straps. An M6 grid of its own over the count memory took the tracks at
# its pin edge, where global routing overflowed.
set banks_m5_strap {0.216 0.36 2.16 0.50}
set banks_m7_strap {0.288 0.288 4.32 0.464}
set count_m5_strap {0.216 0.36 2.16 0.50}
set count_m7_strap {0.288 0.288 2.16 0.464}

# The memory grids stop short of the row cut so that the last rail below a
# macro still meets the core straps.
set macro_grid_halo 0.54

# Via arrays from pdngen break the deck's cut spacing on these pairs.
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Scan
set scan_chain_ports 30
set scan_flops_per_chain 600
set scan_exclude_pattern u_rst_*
set scan_fixed_ports {ring_clk 0}
set scan_buffer BUFx4_ASAP7_75t_L

# Spare cells
# Release 1.2 adds its spares in the ECO, each flop plain with its clock
# tied low. A layout from RTL can place them after global placement instead,
# with a scan flop on the core clock that the chains then take in.
set spares_at_placement 0
set spare_flop DFFHQNx1_ASAP7_75t_L

# Placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L
set place_pad_left 0
set place_pad_right 0
set max_fanout 24
# Gated outputs whose synchronized core reset gets a branch of its own from
# the synchronizer, ahead of the tree that resets the units
set port_reset_branch {}
set port_reset_flop u_rst_core.rst_n_sync*
set port_reset_inverter INVx2_ASAP7_75t_L
set port_reset_buffer BUFx2_ASAP7_75t_L

# Clock tree
# Leaves aim at 50 ps of slew at SS rather than the libraries' 33 ps, so that
# smaller cells drive them, which cuts their internal power by about a third.
# Much beyond 50 ps the skew outgrows clock_max_skew, and the register clock
# slew at TT must stay under sign-off's 60 ps.
set clock_max_slew 50
set clock_max_skew 30
# Skew of the core clock at its registers in the final layout is held to the
# tree's own 30 ps plus 30 ps for routing and repair, which is what the hold
# repair is sized for (6% of the period).
set register_skew_limit 60.0
# Every size from x3 to x12, so that each leaf gets a cell close to its load
set clock_buffers {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set clock_wire_layer M5
# Repair works on every path under the margin, not only on failing ones, so
# the slack kept at SS does not depend on where placement happens to leave
# the adders. 90 ps is the specification's 85 ps with room for the
# difference between this extraction and sign-off's.
set setup_margin 90
set hold_margin 10

# Routing
set grt_adjustments {M2 0.4 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set antenna_iterations 5
set route_rounds 3

# ECO
# Sign-off reads hold about a picosecond below this extraction (8.7 ps
# against 9.7 ps on release 1.0), and the block keeps at least 8 ps.
set eco_hold_margin 10
# With this set, the routed design's hold repair buffers only the ends that
# miss the margin, as a functional ECO does, rather than every end near it.
set eco_hold_missed_only 0

# Final
# Fill goes in after routing, so no decap: its M1 can break spacing to wires.
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set layer_map $platform_dir/KLayout/asap7.lyt
set gds_allow_empty {fake.*}
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_L_*.gds $platform_dir/gds/asap7sc7p5t_28_SL_*.gds]

# Speed grade
# A grade's own settings file changes the values above for its build only.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# Shared procedures
source [file join [file dirname [info script]] common.tcl]
