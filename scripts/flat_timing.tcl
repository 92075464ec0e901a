# Flat timing across the levels
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "all"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : ""}]
set levels {cda_top cda_lane cda_conditioner}
set failures 0
file mkdir $out
set start [clock seconds]

proc fail_run {text} {
  puts "flat_timing: FAIL: $text"
  puts "flat_timing: $::mode $::corner FAIL"
  exit 1
}

# Record one check's figure against its bound
proc judge {name ok text} {
  if {$ok} {
    puts "flat_timing: $::mode $::corner $name: $text: pass"
  } else {
    puts "flat_timing: $::mode $::corner $name: $text: FAIL"
    incr ::failures
  }
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Take a pin property as a number, or an empty string where the pin is not timed
proc timed {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Find each level's netlist and parasitics
foreach level $levels {
  if {$views eq ""} {
    set netlist($level) build/$level/6_final.v
    set parasitics($level) build/$level/6_final.spef
  } else {
    set netlist($level) $views/$level.v
    set parasitics($level) $views/$level.spef
  }
  foreach file [list $netlist($level) $parasitics($level)] {
    if {![file exists $file]} {
      fail_run "no $file"
    }
  }
}
puts "flat_timing: $mode mode, $corner corner, views [expr {$views eq "" ? "build/LEVEL/6_final" : $views}]"

# Read the cell libraries first, because the first library read sets the units
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set cell_libs [lmap lib [get_libs *] {get_name $lib}]
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set macro_cells {}
foreach lib [get_libs *] {
  if {[get_name $lib] ni $cell_libs} {
    foreach cell [get_lib_cells [get_name $lib]/*] {
      lappend macro_cells [get_name $cell]
    }
  }
}
if {![llength $macro_cells]} {
  fail_run "no macro cell in $::env(MACRO_LIBS)"
}

# Link the levels under the top
foreach level [lreverse $levels] {
  read_verilog $netlist($level)
}
link_design cda_top
set partitions {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {$reference in {cda_lane cda_conditioner}} {
    dict set partitions [get_full_name $cell] $reference
  }
}
if {[dict size $partitions] != 5} {
  fail_run "[dict size $partitions] partition instances found at the top, 5 expected"
}
puts "flat_timing: partitions [dict keys $partitions], [llength [get_cells -hierarchical *]] instances"

# Read the top's parasitics, then each partition copy's by its instance path
sta::redirect_string_begin
read_spef $parasitics(cda_top)
dict for {instance reference} $partitions {
  read_spef -path $instance $parasitics($reference)
}
set log [sta::redirect_string_end]
set spef_warnings [regexp -all -line {^Warning} $log]
puts "flat_timing: parasitics read, $spef_warnings warnings"
if {$spef_warnings} {
  puts [join [lrange [split [string trim $log] "\n"] 0 9] "\n"]
}

# Read the top's constraints for the mode against the built tree, stopping on any that match nothing
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/cda_top.$mode.sdc"}]
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
if {$failed} {
  fail_run "reading $sdc: $message"
}
if {[regexp -line {^Warning.*not found.*$} $log line]} {
  fail_run "$sdc: $line"
}
set_propagated_clock [all_clocks]

# The partitions' constraints derate their typical-only macros by 10%. The top's constraints name
# no macro, because the macros sit inside the partitions, so the same derate is applied here.
foreach cell $macro_cells {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$cell]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$cell]
}

# Check parasitic coverage. Drivers with no load (the tree's dummy loads) and constant nets (tie cells)
# carry no timing, so only a timed driver with loads and without parasitics fails the run. The run
# goes on, so that its other figures show, but none of them then counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
  fail_run "no count of unannotated drivers in: [string range $log 0 200]"
}
set channel [open $out/annotation.txt w]
puts $channel $log
close $channel
set missing {}
foreach line [split $log "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [$pin net] eq "NULL"} {
    continue
  }
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  if {$loads && ([timed $pin arrival_max_rise] ne "" || [timed $pin arrival_max_fall] ne "")} {
    lappend missing $name
  }
}
puts "flat_timing: $unannotated drivers without parasitics and $partial partly without (annotation.txt)"
judge parasitics [expr {![llength $missing]}] \
  "[llength $missing] timed drivers with loads lack parasitics [lrange $missing 0 4], bound none"

# Setup and hold at this corner
set clock [sta::find_clock clk]
if {$clock eq "NULL"} {
  fail_run "$sdc creates no clock clk"
}
set period [ps [$clock period]]
foreach {check side} [expr {$reports eq "clock" ? {} : {setup max hold min}}] {
  set wns [ps [sta::worst_slack_cmd $side]]
  set tns [ps [sta::total_negative_slack_cmd $side]]
  judge $check [expr {$wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps, bound WNS at least 0" $wns $tns]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pin} \
    -digits 1 > $out/$check.txt

  # Print the worst few paths
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    set pins [[$path_end path] pins]
    puts [format "flat_timing:   %s %7.1f ps  %s -> %s" $check [ps [$path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
  }
}

# Place a leaf pin at the top or in a partition copy
proc owner {name} {
  set head [lindex [split $name /] 0]
  return [expr {[dict exists $::partitions $head] ? $head : "top"}]
}

# Clock arrival at every flop of every copy and the top
if {$mode eq "func"} {
  set arrivals {}
  set unreached {}
  set flops 0
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {$reference in $macro_cells || [string match ICG* $reference]} {
      continue
    }
    incr flops
    set late [timed $pin arrival_max_rise]
    set early [timed $pin arrival_min_rise]
    set name [get_full_name $pin]
    if {$late eq "" || $early eq ""} {
      lappend unreached $name
      continue
    }
    dict lappend arrivals [owner $name] [list $late $early $name]
  }
  set channel [open $out/clock.txt w]
  set all_late {}
  foreach group [concat top [dict keys $partitions]] {
    if {![dict exists $arrivals $group]} {
      judge clock 0 "no flop of $group is clocked by clk"
      continue
    }
    set entries [lsort -real -index 0 [dict get $arrivals $group]]
    set lates [lmap entry $entries {lindex $entry 0}]
    set earlies [lmap entry $entries {lindex $entry 1}]
    set late_mean [expr {[tcl::mathop::+ {*}$lates] / [llength $entries]}]
    set early_mean [expr {[tcl::mathop::+ {*}$earlies] / [llength $entries]}]
    dict set means $group [list $early_mean $late_mean]
    lappend all_late {*}$entries
    set line [format "%-14s %6d flops, late arrival %.1f to %.1f ps, mean %.1f ps early and %.1f ps late" $group \
      [llength $entries] [lindex $lates 0] [lindex $lates end] $early_mean $late_mean]
    puts "flat_timing:   $line"
    puts $channel $line
  }
  close $channel
  if {[llength $unreached]} {
    judge clock 0 "[llength $unreached] of $flops flops see no clock ([lrange $unreached 0 2])"
  }
  set all_late [lsort -real -index 0 $all_late]
  lassign [lindex $all_late 0] earliest - earliest_pin
  lassign [lindex $all_late end] latest - latest_pin
  judge flop_skew [expr {$latest - $earliest <= 100.0}] \
    [format "%.1f ps over %d flops (%s %.1f ps to %s %.1f ps), bound at most 100 ps" [expr {$latest - $earliest}] \
      [llength $all_late] $earliest_pin $earliest $latest_pin $latest]
  judge insertion_delay [expr {$latest <= 600.0}] \
    [format "%.1f ps from the clk port to %s, bound at most 600 ps" $latest $latest_pin]
}
if {$reports eq "clock"} {
  puts "flat_timing: took [expr {[clock seconds] - $start}] s"
  if {$failures} {
    puts "flat_timing: $mode $corner FAIL ($failures failed)"
    exit 1
  }
  puts "flat_timing: $mode $corner PASS"
  exit 0
}

# Port budgets: the share of the period spent inside each partition copy on every crossing
if {$mode eq "func"} {

  # Take the setup uncertainty from the constraints as read, because the share inside leaves it to the top
  write_sdc $out/constraints.sdc
  set channel [open $out/constraints.sdc]
  set written [read $channel]
  close $channel
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) (?:\[get_clocks \{?)?clk\}?\]?\s*$} $written -> uncertainty]} {
    fail_run "no setup uncertainty of clk in the constraints"
  }

  # Take the partitions' budgets from their sign-off configurations, in the order in which they bind
  set script [file join [file dirname [info script]] port_budgets.py]
  if {[catch {exec python3 $script func signoff/cda_lane.toml signoff/cda_conditioner.toml} text]} {
    fail_run "port budgets: $text"
  }
  set budgets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) (input|output) (\S+) ([0-9.]+)$} $line -> level direction pattern percent]} {
      fail_run "port budgets: cannot read '$line'"
    }
    dict lappend budgets $level,$direction $pattern $percent
  }
  set shares {}
  set classes {}
  set untimed {}
  set channel [open $out/budgets.txt w]
  dict for {instance reference} $partitions {
    lassign [dict get $means $instance] early_mean late_mean
    foreach pin [get_pins $instance/*] {
      set port [$pin port_name]
      if {$port eq "clk"} {
        continue
      }
      set direction [get_property $pin direction]
      if {![dict exists $budgets $reference,$direction]} {
        fail_run "no port budget of $reference for ${direction}s"
      }
      set budget ""
      foreach {pattern percent} [dict get $budgets $reference,$direction] {
        if {[string match $pattern $port]} {
          set budget $percent
          break
        }
      }
      if {$budget eq ""} {
        fail_run "no budget for the port $port of $reference"
      }

      # Leaf pins of the net inside the copy
      set inside {}
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [owner [get_full_name $other]] eq $instance} {
          if {($direction eq "output" && [$other is_driver]) || ($direction eq "input" && [$other is_load])} {
            lappend inside $other
          }
        }
      }
      $pins finish

      # An output's share runs from the mean clock to its driver, an input's from its loads to the capture.
      # As in the partition's own timing, an output counts from the early clock that captures it outside,
      # and an input from the late clock that launches it.
      set share ""
      set leaf ""
      foreach other $inside {
        if {$direction eq "output"} {
          foreach rf {rise fall} {
            set arrival [timed $other arrival_max_$rf]
            if {$arrival ne "" && ($share eq "" || $arrival - $early_mean > $share)} {
              set share [expr {$arrival - $early_mean}]
              set leaf [get_full_name $other]
            }
          }
        } else {
          foreach rf {rise fall} {
            set arrival [timed $other arrival_max_$rf]
            set slack [timed $other slack_max_$rf]
            if {$arrival ne "" && $slack ne ""} {
              set inside_time [expr {$late_mean + $period - $uncertainty - ($arrival + $slack)}]
              if {$share eq "" || $inside_time > $share} {
                set share $inside_time
                set leaf [get_full_name $other]
              }
            }
          }
        }
      }
      dict lappend classes [list $instance $direction $budget] $port
      if {$share eq ""} {
        lappend untimed [get_full_name $pin]
        puts $channel [format "%-40s %-7s untimed" [get_full_name $pin] $direction]
        continue
      }
      set percent [expr {100.0 * $share / $period}]
      puts $channel [format "%-40s %-7s %6.1f ps %5.1f%% of %g%% (%s)" [get_full_name $pin] $direction $share $percent \
        $budget $leaf]
      dict set leaf_share $leaf [list $instance $percent $budget]
      set key [list $instance $direction $budget]
      if {![dict exists $shares $key] || $percent > [lindex [dict get $shares $key] 0]} {
        dict set shares $key [list $percent [get_full_name $pin]]
      }
      dict incr counts $key
    }
  }
  close $channel

  # Judge the worst pin of each copy, direction and budget, and fail a class with no timed pin
  # In function mode the SDC holds scan_enable at 0, so a partition's scan inputs reach no flop
  # there and carry no timed path; shift mode times them. Any other class without a timed pin fails.
  dict for {key ports} $classes {
    if {![dict exists $shares $key]} {
      lassign $key instance direction budget
      set scan_only [expr {$mode eq "func" && $direction eq "input"}]
      foreach port $ports {
        if {![string match {scan_in*} $port] && $port ne "scan_enable"} {
          set scan_only 0
        }
      }
      if {$scan_only} {
        puts [format "flat_timing:   note: %s inputs with a share of %g%% are only %s, held off by scan_enable = 0 in function mode: not judged here" \
          $instance $budget [join [lsort -unique $ports] ", "]]
        continue
      }
      judge budget 0 [format "%s %ss with a share of %g%%: none carries a timed path" $instance $direction $budget]
    }
  }
  dict for {key worst} $shares {
    lassign $key instance direction budget
    lassign $worst percent pin
    judge budget [expr {$percent <= $budget}] [format "%s %s, %d pins, worst %.1f%% at %s, bound at most %g%%" \
      $instance [expr {$direction eq "input" ? "inputs" : "outputs"}] [dict get $counts $key] $percent $pin $budget]
  }
  puts [format "flat_timing:   %d partition pins carry no timed path (budgets.txt), %.1f ps of uncertainty left to the top" \
    [llength $untimed] $uncertainty]

  # Print the worst crossing paths with the share inside each copy they pass
  set boundary [get_pins -of_objects [get_cells [dict keys $partitions]]]
  foreach path_end [find_timing_paths -through $boundary -path_delay max -group_path_count 5 \
      -endpoint_path_count 1 -sort_by_slack] {
    set pins [lreverse [[$path_end path] pins]]
    set parts {}
    set previous ""
    foreach pin $pins {
      set name [get_full_name $pin]
      if {$previous ne "" && [owner $name] ne [owner $previous]} {
        foreach leaf [list $previous $name] {
          if {[dict exists $leaf_share $leaf]} {
            lassign [dict get $leaf_share $leaf] instance percent budget
            lappend parts [format "%s %.1f%% of %g%%" $instance $percent $budget]
          }
        }
      }
      set previous $name
    }
    puts [format "flat_timing:   crossing %7.1f ps  %s -> %s: %s" [ps [$path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]] [join $parts ", "]]
  }
}

puts "flat_timing: took [expr {[clock seconds] - $start}] s"
if {$failures} {
  puts "flat_timing: $mode $corner FAIL ($failures failed)"
  exit 1
}
puts "flat_timing: $mode $corner PASS"
