# Top clocks, crossings and shared port settings

# Clock uncertainty
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Register-port crossing
# The clocks are asynchronous. Request and acknowledge each pass a two-flop synchronizer, and
# the address, data and read data are held stable by the handshake while they are sampled,
# so each crossing is bounded to one core period and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Reset pins
# Both resets are asynchronous at the pin and enter a two-flop synchronizer in their own
# domain, so the path to the first stage is bounded to the domain's period and has no hold check.
# The bound counts from the pin: its delay is zero from the clock's edge at its source. Counted
# from the registers' mean arrival with half a period outside, as before, the bound took in the
# clock tree's latency too, and a tree whose registers arrive later missed it by 41.7 ps at global
# route (trial on the r30 placement) with 470 ps left to the pin itself.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Lane results
# Contact bit 9 of a lane's result is tied low at 512 contacts per lane, so the lane's timing
# model has no arc for it and the merger's flops behind it hold a constant.
set_case_analysis 0 [get_pins {u_lane0/fit_data[9] u_lane1/fit_data[9] u_lane2/fit_data[9] u_lane3/fit_data[9]}]

# Scan ports at half the period
# The stitching gives scan_in[11] and scan_out[11] to the register-port chain and every
# other scan port to the core clock.
set core_scan [get_ports {scan_enable scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core -max [expr {0.5 * $period}] $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_input_delay {*}$register -max [expr {0.5 * $reg_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$core -max [expr {0.5 * $period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$register -max [expr {0.5 * $reg_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[11]}]
