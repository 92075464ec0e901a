# Lane clock and interface budgets

# Core clock
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drive and load
# The timing model session leaves out every driver, because write_timing_model adds the
# clock driver's delay to each arc of the model.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Share of the period spent outside the lane
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set conditioner_side [expr {0.75 * $period}]
set top_side [expr {0.65 * $period}]
set scan_side [expr {0.50 * $period}]

# Every input's minimum delay is 0, so hold inside this level is closed against a launch at the
# mean clock arrival with no clock-to-output. Sign-off's budget check holds every minimum input
# delay at 0 or below; the 25 ps of r27 failed it.
set launch_min 0

# Conditioner slot
set_input_delay {*}$core -max $conditioner_side [get_ports {slot_valid slot_contact* slot_index* slot_time* slot_logval* slot_var* slot_noweight}]
set_input_delay {*}$core -min $launch_min [get_ports {slot_valid slot_contact* slot_index* slot_time* slot_logval* slot_var* slot_noweight}]
set_output_delay {*}$core -max $conditioner_side [get_ports slot_ready]
set_output_delay {*}$core -min 0 [get_ports slot_ready]

# Results, configuration and reset from top flops
set_input_delay {*}$core -max $top_side [get_ports {fit_ready cfg_req cfg_write cfg_addr* cfg_wdata* rst_n}]
set_input_delay {*}$core -min $launch_min [get_ports {fit_ready cfg_req cfg_write cfg_addr* cfg_wdata* rst_n}]
set_output_delay {*}$core -max $top_side [get_ports {fit_valid fit_data* cfg_ack cfg_rdata*}]
set_output_delay {*}$core -min 0 [get_ports {fit_valid fit_data* cfg_ack cfg_rdata*}]

# Scan
set_input_delay {*}$core -max $scan_side [get_ports {scan_enable scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_enable scan_in*}]
set_output_delay {*}$core -max $scan_side [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
