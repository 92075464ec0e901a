# Split long or slow clock nets
# A leaf net whose sinks spread wider than the span limit gets a second driver, a copy of its
# buffer on the same input net, for the sinks of its far half. Both halves then stay at one tree
# level, so the split shortens the wire without moving the latency much.
set clock_splits 0
proc split_clock_leaves {span_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set limit [expr {int($span_limit * $dbu)}]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 4} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$net getTermBBox]
    set wide [expr {[$box dx] >= [$box dy]}]
    if {max([$box dx], [$box dy]) <= $limit} {
      continue
    }
    split_clock_net $net $driver $sinks
    incr split
  }
  return $split
}

# Give a clock net's far half of sinks, along its longer side, a copy of its driving buffer on the
# same input net, placed at the centroid of those sinks
proc split_clock_net {net driver sinks} {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set box [$net getTermBBox]
  set wide [expr {[$box dx] >= [$box dy]}]
  # Order the sinks along the long side and move the far half
  set keyed {}
  foreach sink $sinks {
    set pin [$sink getBBox]
    lappend keyed [list [expr {$wide ? [$pin xCenter] : [$pin yCenter]}] $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set origin [$inst getLocation]
  set near_low [expr {($wide ? [lindex $origin 0] : [lindex $origin 1]) < [lindex $keyed $half 0]}]
  set moved [expr {$near_low ? [lrange $keyed $half end] : [lrange $keyed 0 [expr {$half - 1}]]}]
  set input_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
      set input_name [[$iterm getMTerm] getName]
    }
  }
  set copy [odb::dbInst_create $block [$inst getMaster] clock_split_$::clock_splits]
  set copy_net [odb::dbNet_create $block clock_split_net_$::clock_splits]
  incr ::clock_splits
  $copy_net setSigType CLOCK
  [$copy findITerm $input_name] connect $input_net
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set x 0
  set y 0
  foreach entry $moved {
    set sink [lindex $entry 1]
    set pin [$sink getBBox]
    incr x [$pin xCenter]
    incr y [$pin yCenter]
    $sink disconnect
    $sink connect $copy_net
  }
  set count [llength $moved]
  $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
  $copy setPlacementStatus PLACED
}

# Drive a clock net's only sink from a copy of its driving buffer, placed halfway along the net
proc repeat_clock_net {net driver sinks} {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set sink [lindex $sinks 0]
  set copy [odb::dbInst_create $block [$inst getMaster] clock_split_$::clock_splits]
  set copy_net [odb::dbNet_create $block clock_split_net_$::clock_splits]
  incr ::clock_splits
  $copy_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  $sink disconnect
  $sink connect $copy_net
  set from [$driver getBBox]
  set to [$sink getBBox]
  $copy setLocation [expr {([$from xCenter] + [$to xCenter]) / 2}] [expr {([$from yCenter] + [$to yCenter]) / 2}]
  $copy setPlacementStatus PLACED
}

# Split the clock nets whose slowest input pin reads over the target slew at the slow corner, on
# placement parasitics with the tree's wire model (M5), until none does or the passes run out. A net
# with one sink gets a repeater halfway instead. On the conditioner's tree, no clock pin whose
# estimate read at most 40 ps read over 52.7 ps at the slow corner on global-route parasitics,
# where 188 pins on 16 nets read up to 103 ps (trial on the r29 placement).
proc split_slow_clock_nets {target passes} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set slow {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set sinks {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend sinks $iterm
          set pin [sta::find_pin [$iterm getName]]
          if {$pin ne "NULL" && $pin ne ""} {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
              set worst $slew
            }
          }
        }
      }
      if {$driver eq "" || ![llength $sinks] || $worst <= $target} {
        continue
      }
      if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lappend slow [list $net $driver $sinks]
    }
    foreach entry $slow {
      if {[llength [lindex $entry 2]] > 1} {
        split_clock_net {*}$entry
      } else {
        repeat_clock_net {*}$entry
      }
    }
    incr total [llength $slow]
    puts "cts: pass $pass split [llength $slow] clock nets over $target ps"
    if {![llength $slow]} {
      break
    }
  }
  return $total
}
