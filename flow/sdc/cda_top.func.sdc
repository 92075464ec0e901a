# Top, function mode
set period 941
set reg_period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# Hold scan off in function mode
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] cda_top.sdc]

# Stream hub ports
set_input_delay {*}$core -max 400 [get_ports {sample_valid sample_data* result_ready}]
set_input_delay {*}$core -min 0 [get_ports {sample_valid sample_data* result_ready}]
set_output_delay {*}$core -max 470 [get_ports {sample_ready result_valid result_data*}]
set_output_delay {*}$core -min 0 [get_ports {sample_ready result_valid result_data*}]

# Register port
set_input_delay {*}$register -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports in function mode
# scan_enable is held low here, so each scan flop takes D and no scan_in value reaches a flop,
# and the interface leaves scan_out undefined outside shift (interface, "Scan port"). Setup on
# these ports is therefore not timed in function mode; hold stays checked, and shift mode times
# both.
set_false_path -setup -from [get_ports {scan_in*}]
set_false_path -setup -to [get_ports {scan_out*}]
