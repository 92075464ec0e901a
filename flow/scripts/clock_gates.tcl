# Clock gates whose registers lie far apart: clone them by two-means on their registers' places
# and hold each gate at its registers' median point while the tree is built.
#
# The tree builder builds one subtree below each clock gate and balances the gated branches only
# coarsely, so a gate whose registers spread over a long box gets a deep subtree that arrives late.
# A gate whose registers spread over more than the given length (half the box's perimeter) gets a
# clone on the same enable, test enable and clock, which takes the smaller of two clusters of the
# registers. Sign-off's equivalence check proves clock gates as enables, clones included.

# The input pins on a net with their centres in um
proc clock_pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend places [list $iterm [expr {([$box xMin] + [$box xMax]) / 2 / double($::dbu)}] \
        [expr {([$box yMin] + [$box yMax]) / 2 / double($::dbu)}]]
    }
  }
  return $places
}

# Two clusters of places by two-means, the larger first
proc two_clusters {places} {
  # Seeds: the two places furthest apart along x + y
  set keyed [lsort -real -index 0 [lmap place $places {list [expr {[lindex $place 1] + [lindex $place 2]}] $place}]]
  set seeds [list [lrange [lindex $keyed 0 1] 1 2] [lrange [lindex $keyed end 1] 1 2]]
  for {set round 0} {$round < 20} {incr round} {
    set clusters {{} {}}
    foreach place $places {
      lassign $place iterm x y
      set distances [lmap seed $seeds {expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])}}]
      set index [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset clusters $index [concat [lindex $clusters $index] [list $place]]
    }
    set seeds [lmap cluster $clusters {
      list [expr {[tcl::mathop::+ {*}[lmap place $cluster {lindex $place 1}]] / [llength $cluster]}] \
        [expr {[tcl::mathop::+ {*}[lmap place $cluster {lindex $place 2}]] / [llength $cluster]}]
    }]
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $clusters]
}

# Clone every clock gate whose registers spread over more than limit um; return the number of clones
proc clone_spread_clock_gates {block limit} {
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set places [clock_pin_places [[$inst findITerm GCLK] getNet]]
    if {[llength $places] < 2} {
      continue
    }
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread <= $limit} {
      continue
    }
    lassign [two_clusters $places] kept moved
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set clone_net [odb::dbNet_create $block [[[$inst findITerm GCLK] getNet] getName]_clone]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach place $moved {
      set iterm [lindex $place 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[$inst getLocation]
    $clone setPlacementStatus PLACED
    incr clones
    puts [format "cts: clock gate %s, registers over %.1f um, cloned for %d of its %d registers" \
      [$inst getName] $spread [llength $moved] [llength $places]]
  }
  return $clones
}

# Move a gate to its registers' median point; return its registers' box centre and the median
proc hold_at_median {inst} {
  set places [clock_pin_places [[$inst findITerm GCLK] getNet]]
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set median_x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
  set median_y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
  $inst setLocation [expr {round($median_x * $::dbu)}] [expr {round($median_y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return [list $centre_x $centre_y $median_x $median_y]
}
