# Conditioner, function mode
set period 941
create_clock -name clk -period $period [get_ports clk]

# Hold scan off in function mode
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] cda_conditioner.sdc]
