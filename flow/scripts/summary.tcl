# Stage figures after placement

# Write a stage's timing, clock and cell figures to its summary, with any extra lines given
proc write_summary {stage {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set report_dir $::report_dir

  # Timing at each corner
  set lines {}
  foreach corner {slow fast} {
    set wns [sta::worst_slack -max -corner $corner]
    set tns [sta::total_negative_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set hold_tns [sta::total_negative_slack -min -corner $corner]
    lappend lines [format "%s setup wns %.1f ps, tns %.1f ps, worst slack %.1f ps" $corner [expr {min(0.0, $wns)}] $tns $wns]
    lappend lines [format "%s hold worst slack %.1f ps, tns %.1f ps" $corner $hold $hold_tns]
  }

  # Clock latency and skew over every sink, at each corner
  foreach corner {slow fast} {
    utl::teeStringBegin
    report_clock_latency -scenes $corner -digits 1
    set text [utl::teeStringEnd]
    if {[regexp {([0-9.]+)\s+([0-9.]+) latency\s+([0-9.]+) skew} $text -> early late skew]} {
      lappend lines [format "%s clock latency %.1f to %.1f ps, skew %.1f ps" $corner $early $late $skew]
    }
  }

  # Count cells by kind and threshold voltage
  set counts {all 0 flop 0 gate 0 buffer 0 clock 0 hold 0 tap 0 L 0 SL 0 R 0}
  set area 0.0
  set hold_area 0.0
  set clock_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts tap
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts all
    set area [expr {$area + $cell_area}]
    if {[string match SDFH* $name]} {
      dict incr counts flop
    } elseif {[string match ICG* $name]} {
      dict incr counts gate
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffer
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict incr counts hold
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
      dict incr counts clock
      set clock_area [expr {$clock_area + $cell_area}]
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
  lappend lines \
    [format "cells %d (flops %d, clock gates %d, buffers %d, clock buffers %d, taps %d apart)" [dict get $counts all] \
      [dict get $counts flop] [dict get $counts gate] [dict get $counts buffer] [dict get $counts clock] [dict get $counts tap]] \
    [format "cell area %.1f um2, utilization %.1f%%" $area [expr {100 * $area / $row_area}]] \
    [format "hold buffers %d, %.1f um2, %.2f%% of cell area" [dict get $counts hold] $hold_area [expr {100 * $hold_area / $area}]] \
    [format "clock buffers %.1f um2" $clock_area] \
    [format "threshold voltage LVT %d, SLVT %d (%.1f%%), RVT %d" [dict get $counts L] [dict get $counts SL] \
      [expr {100.0 * [dict get $counts SL] / [dict get $counts all]}] [dict get $counts R]]
  lappend lines {*}$extra

  set label [regsub {^[0-9_]+} $stage {}]
  set summary [open $report_dir/${stage}_summary.txt w]
  foreach line $lines {
    puts "$label: $line"
    puts $summary $line
  }
  close $summary

  # Paths and clocks at each corner
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${stage}_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${stage}_hold_$corner.txt
  }
  report_clock_latency -digits 1 > $report_dir/${stage}_clock.txt
  foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 1 >> $report_dir/${stage}_clock.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
}
