# Posadas-CLB constraints common to the functional and scan shift modes

# Clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Once the tree is built the flow reads this file again, and the clocks must then be propagated so that the port
# budgets below follow the real arrivals at the registers.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Atom input
set atom_inputs [get_ports {atom_valid atom_data[*] atom_last atom_scatter}]
set_input_delay {*}$core_arrival -max 450 $atom_inputs
set_input_delay {*}$core_arrival -min 0 $atom_inputs
set_output_delay {*}$core_arrival -max 450 [get_ports atom_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports atom_ready]

# Pair output
set pair_outputs [get_ports {pair_valid pair_data[*] pair_mask[*] pair_last}]
set_input_delay {*}$core_arrival -max 500 [get_ports pair_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports pair_ready]
set_output_delay {*}$core_arrival -max 500 $pair_outputs
set_output_delay {*}$core_arrival -min 0 $pair_outputs

# Force-return bus
set_input_delay {*}$core_arrival -max 400 [get_ports {fr_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {fr_in[*]}]
set_output_delay {*}$core_arrival -max 400 [get_ports {fr_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {fr_out[*]}]

# Register ring
set_input_delay {*}$ring_arrival -max 4000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_out[*]}]

# Scan chains, chain 0 on ring_clk and the others on clk
set ring_scan [get_ports {scan_in[0] scan_out[0]}]
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] $ring_scan]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] $ring_scan]
set_input_delay {*}$ring_arrival -max $scan_port_delay [get_ports {scan_in[0]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_arrival -max $scan_port_delay [get_ports {scan_out[0]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_arrival -max $scan_port_delay $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max $scan_port_delay $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out

# Resets
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_input_delay {*}$ring_arrival 0 [get_ports ring_rst_n]

# rst_n asserts at any time and only reaches the clear pins of reset synchronizers, so we bound its wire to one
# core period instead of timing recovery against clk.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# A removal miss at the first synchronizer flop only delays the release by one cycle, which the second flop absorbs.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n feeds synchronizers on both clocks (ring and core copies), so it is bounded the same way as rst_n.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# As for rst_n, a late release at the first synchronizer flop costs one cycle and nothing else.
set_false_path -hold -from [get_ports ring_rst_n]

# The clocks are asynchronous. Core-to-ring paths end at two-flop synchronizers or carry snapshot data that is
# held while its request is up, so we bound each path to one core period, clock trees left out, to keep the
# bits of a word from arriving far apart.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation exists between asynchronous clocks on the core-to-ring crossings.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring-to-core paths end at two-flop synchronizers or at the pending register, which loads the transfer register
# only while the synchronized request is up, so one core period of delay is enough.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks on the ring-to-core crossings.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory views are typical only, so they take 10% where the cells take 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
