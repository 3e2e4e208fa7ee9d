# Posadas-CLB constraints, scan shift mode of the 1.2 GHz grade

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# The tester holds scan enable high for the whole shift, so every flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

# The crossing and reset bounds stay at one functional core period of the grade.
set core_period 833

# Tester budget
set scan_port_delay 4000

source [file join [file dirname [info script]] posadas_clb_common.sdc]
