# Split long clock leaf nets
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
    incr split
  }
  return $split
}
