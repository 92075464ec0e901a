# Lane, scan shift mode
set period 10000
create_clock -name clk -period $period [get_ports clk]

# Hold every flop and clock gate in shift
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] cda_lane.sdc]
