# Top global route and timing repair
source [file join [file dirname [info script]] corners_top.tcl]
source $flow_dir/scripts/summary.tcl
source $flow_dir/scripts/tree_top.tcl
read_design 5_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the constraints first, so that the router sees the clock nets. The trunk and the upper levels
# of the top's trees go on M6 and M7, and the leaf nets keep the signal layers.
read_built_constraints
set_routing_layers -signal M2-$top_routing_layer -clock M6-$top_routing_layer

# Layer adjustments
# M2 keeps the stock 25% back for pin access in the channels' rows. M6 is the only horizontal layer
# over the partitions, and the supply vias from their M5 pins to the M8 straps already take its
# tracks under every M8 strap, so M6 and M7 keep all that is left.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M5 0.10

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

# Trunk nets, which the tree stage routed on M6 and M7
proc trunk_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "grt: no trunk net with the clock_trunk rule"
  }
  return $nets
}

# Give the trunk to the router without its wires. The router skips a net that has a wire, and its
# estimate then gives that net no wire at all, so the trunk's buffers would look 50 ps faster.
# The tree stage's route is written back once the repairs are done.
set trunk [trunk_nets]
foreach net $trunk {
  if {[$net getWire] eq "NULL"} {
    error "grt: trunk net [$net getName] has no route from the tree stage"
  }
  odb::dbWire_destroy [$net getWire]
}

pin_access
set overflow [route_globally $report_dir/5_2_grt_congestion.rpt -congestion_iterations 50 -verbose]
puts "grt: overflow $overflow after the first route"
estimate_parasitics -global_routing
write_summary 5_2_grt_routed [concat [list "overflow $overflow"] [tree_figures]]

# Repair on global-route parasitics, rerouting the nets that legalization moves. Slew keeps a 30%
# margin and capacitance 20%, as in the partitions: with 10%, six top pins came out of detailed
# route over 320 ps at the slow corner (r24). Case analysis holds scan_enable constant in
# function mode, so its case is lifted for the slew repairs, whose net reached the sample
# buffer's clock-gate SE pins at 328 ps (r24).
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
# Hold keeps 10 ps of margin: 15 gave hold buffers of 10.15% of the top's cell area against its
# target of under 10% (r26), and the routed ECO swaps threshold voltages on what is left.
repair_timing -hold -hold_margin 10

# Repair slew again, since setup and hold repair load nets after the first pass
unset_case_analysis $scan_enable
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 $scan_enable
global_route -start_incremental
detailed_placement
set overflow [route_globally $report_dir/5_2_grt_repaired.rpt -end_incremental]
check_placement -verbose
estimate_parasitics -global_routing

# Write the trunk's routes back in place of its guides, so that the detailed route holds them
foreach net $trunk {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
route_trunk $trunk
puts "grt: [llength $trunk] trunk nets routed on M6 and M7 again"

write_summary 5_2_grt [concat [list "overflow $overflow"] [tree_figures]]
write_stage 5_2_grt.odb
