# Placement repair, detailed placement and reports
source [file join [file dirname [info script]] setup.tcl]
read_stage 4_1_gpl.odb
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Repair slew, capacitance and fanout
set_max_fanout $max_fanout [current_design]
repair_design

# Legalize, then repair setup on legal positions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing
set block [ord::get_db_block]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/4_place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/4_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.txt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# Count cells by kind and threshold voltage
set counts {all 0 flop 0 gate 0 buffer 0 tap 0 L 0 SL 0 R 0}
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
    continue
  }
  dict incr counts all
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDFH* $name]} {
    dict incr counts flop
  } elseif {[string match ICG* $name]} {
    dict incr counts gate
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffer
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
    dict incr counts $vt
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set summary [open $report_dir/4_place_summary.txt w]
foreach line [list \
  [format "setup wns %.1f ps" [expr {min(0.0, [sta::time_sta_ui $wns])}]] \
  [format "setup tns %.1f ps" [sta::time_sta_ui $tns]] \
  [format "worst setup slack %.1f ps" [sta::time_sta_ui $wns]] \
  [format "worst hold slack %.1f ps (ideal clocks)" [sta::time_sta_ui $hold]] \
  [format "cells %d (flops %d, clock gates %d, buffers %d, taps %d apart)" [dict get $counts all] \
    [dict get $counts flop] [dict get $counts gate] [dict get $counts buffer] [dict get $counts tap]] \
  [format "cell area %.1f um2" $area] \
  [format "utilization %.1f%%" [expr {100 * $area / $row_area}]] \
  [format "threshold voltage LVT %d, SLVT %d (%.1f%%), RVT %d" [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / [dict get $counts all]}] [dict get $counts R]]] {
  puts "place: $line"
  puts $summary $line
}
close $summary

write_stage 4_place.odb
