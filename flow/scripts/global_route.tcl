# Global route and timing repair
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/scripts/summary.tcl
read_design 5_cts.odb
set_dont_use $::env(DONT_USE_CELLS)

# Layer adjustments
# Every register file brings about 150 nets out of the 4 um channel at its west edge, and only M3
# and M5 run along it, so M3 keeps 90% of its tracks and M5 94%: with 90% on M5, one gcell of the
# channel west of the lane's fourth register file kept an overflow of 1 (22 nets on 21 tracks) after
# 30 congestion iterations in r38. M2 keeps the stock 25% back for pin access in the rows, and M4
# carries the pin stubs out of the channels.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.06

# Route and keep the overflow. An incremental route prints no congestion table and writes its
# report only where a gcell overflows, so its overflow is the count of that report's entries.
proc route_globally {report args} {
  file delete $report
  utl::teeStringBegin
  global_route -congestion_report_file $report {*}$args
  set log [utl::teeStringEnd]
  if {[regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    return $overflow
  }
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
  return $overflow
}

# The lane routes without the router's pin access: with it, OpenROAD crashed twice in r39 in that
# pin access (signal 11 in FlexGCWorker::initDesign) during the second slew repair below, and the
# stage ran through without it
if {$level ne "cda_lane"} {
  pin_access
}
set overflow [route_globally $report_dir/5_2_grt_congestion.rpt -congestion_iterations 30 -verbose]
puts "grt: overflow $overflow after the first route"
estimate_parasitics -global_routing
read_built_constraints
write_summary 5_2_grt_routed [list "overflow $overflow"]

# Repair on global-route parasitics, rerouting the nets that legalization moves. Slew keeps a 30%
# margin, because detailed routes came out up to a third slower in slew than their global routes
# (r13), and capacitance 20%.
# Case analysis holds scan_enable constant in function mode, so repair would skip its tree of
# some 7,800 pins, whose routed slew reached 362 ps (r27). Its case is lifted for the repairs.
set_max_fanout $max_fanout [current_design]
set scan_enable [get_ports scan_enable]
unset_case_analysis $scan_enable
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 $scan_enable
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100
# Hold keeps 20 ps of margin in the lane and 15 in the conditioner. With 10, the lane's routed
# database missed hold at the fast corner by 2.2 ps on five endpoints behind clock gates (r27),
# and flat timing reads hold inside a block a few picoseconds worse than the block alone.
repair_timing -hold -hold_margin [expr {$level eq "cda_lane" ? 20 : 15}]

# Legalize the lane's hold buffers, so that the second slew repair sees them where they stay
if {$level eq "cda_lane"} {
  detailed_placement
}

# Repair slew again, since setup and hold repair load nets after the first pass. Setup keeps
# 15 ps of margin, because the lane lost 6 ps from global to detailed route (r27).
unset_case_analysis $scan_enable
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 $scan_enable
global_route -start_incremental
detailed_placement
set overflow [route_globally $report_dir/5_2_grt_repaired.rpt -end_incremental]
estimate_parasitics -global_routing

# Repair the lane's hold again after the second slew repair, which left the fast corner 9.3 ps
# short on the delay line of the weighted means and on input-port paths (r40). Setup keeps
# 10 ps on the input ports, whose hold and setup share the arrival registers.
if {$level eq "cda_lane"} {
  repair_timing -hold -hold_margin 20 -setup_margin 10
  global_route -start_incremental
  detailed_placement
  set overflow [route_globally $report_dir/5_2_grt_repaired.rpt -end_incremental]
  estimate_parasitics -global_routing
}
check_placement -verbose

write_summary 5_2_grt [list "overflow $overflow"]
write_stage 5_2_grt.odb
