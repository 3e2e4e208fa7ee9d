# Posadas-CLB constraints, functional mode

# Clocks
# The crossing and reset bounds in the common file are one core period.
set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Scan enable is held low outside the tester, which also fixes every clock gate's test enable.
set_case_analysis 0 [get_ports scan_en]

# Scan ports carry no test data in this mode but still toggle with the last flop of each chain.
set scan_port_delay 500

source [file join [file dirname [info script]] posadas_clb_common.sdc]
