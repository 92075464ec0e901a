# Top clock tree figures

# Latest rising arrival of clk at a pin at one corner, in ps
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner && [lindex [$path tag] 3] eq "clk"} {
      set time [sta::time_sta_ui [$path arrival]]
      set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "tree: no arrival of clk at $pin at the $corner corner"
  }
  return $arrival
}

# Clock pin of every partition, found as the block pin that clk reaches
proc partition_clock_pins {} {
  sta::worst_slack_cmd max
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [sta::is_clock $pin]} {
        dict set found [$inst getName] [get_full_name $pin]
      }
    }
  }
  return $found
}

# Shortest and longest clock path inside a partition, from the tree arcs of its timing model. A view
# written before the partition's own tree has a shortest path of 0 ps and no usable latency.
proc model_latency {partition corner} {
  set path $::build_dir/$partition/${partition}_$corner.lib
  set channel [open $path]
  set text [read $channel]
  close $channel
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "tree: $path has no ${kind}_clock_tree_path arc"
    }
    lappend found $value
  }
  return $found
}

# Arrival at each partition's clock pin and the shortest and longest path behind it
proc partition_latencies {corner} {
  set found {}
  dict for {name pin} [partition_clock_pins] {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    dict set found $name [list [clock_arrival $pin $corner] {*}[model_latency $master $corner]]
  }
  return $found
}

# Partitions whose views carry no clock tree
proc views_without_tree {} {
  set found {}
  dict for {name figures} [partition_latencies slow] {
    if {[lindex $figures 1] <= 0.0} {
      lappend found $name
    }
  }
  return $found
}

# Mean flop arrival over the partitions, each taken at its tap plus the midpoint of its model's paths.
# A partition whose view has no tree counts at its tap.
proc partition_arrival {corner} {
  set total 0.0
  set latencies [partition_latencies $corner]
  dict for {name figures} $latencies {
    lassign $figures tap shortest longest
    if {$shortest > 0.0} {
      set tap [expr {$tap + ($shortest + $longest) / 2}]
    }
    set total [expr {$total + $tap}]
  }
  return [expr {$total / [dict size $latencies]}]
}

# Latest arrival at every top register of clk, at one corner
proc register_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend arrivals [clock_arrival [get_full_name $pin] $corner]
    }
  }
  return $arrivals
}

# Tap spread, the top's registers against the partitions, insertion delay and flop skew across the levels
proc tree_figures {} {
  set lines {}
  foreach corner {slow fast} {
    set latencies [partition_latencies $corner]
    set taps [lmap figures [dict values $latencies] {lindex $figures 0}]
    set early [tcl::mathfunc::min {*}$taps]
    set late [tcl::mathfunc::max {*}$taps]
    lappend lines [format "%s tap arrival %.1f to %.1f ps, spread %.1f ps" $corner $early $late [expr {$late - $early}]]
    set registers [register_arrivals $corner]
    set top_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set partitions [partition_arrival $corner]
    lappend lines [format "%s top register arrival %.1f to %.1f ps, mean %.1f ps, %.1f ps from the partitions' mean of %.1f ps" \
      $corner [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $top_mean \
      [expr {$top_mean - $partitions}] $partitions]
    set untimed [views_without_tree]
    if {[llength $untimed]} {
      lappend lines "$corner flop arrival across the levels not known, no clock tree in the views of [join $untimed {, }]"
      continue
    }
    set firsts [lmap figures [dict values $latencies] {expr {[lindex $figures 0] + [lindex $figures 1]}}]
    set lasts [lmap figures [dict values $latencies] {expr {[lindex $figures 0] + [lindex $figures 2]}}]
    set first [tcl::mathfunc::min {*}$firsts {*}$registers]
    set last [tcl::mathfunc::max {*}$lasts {*}$registers]
    lappend lines [format "%s flop arrival across the levels %.1f to %.1f ps (insertion %.1f ps, skew %.1f ps)" \
      $corner $first $last $last [expr {$last - $first}]]
  }
  return $lines
}

# Trunk routes, written by the tree stage on M6 and M7 with via stacks down to the buffers' pins

# Supply boxes on one layer, each as {xMin yMin xMax yMax net}
proc power_boxes {layer} {
  set boxes {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
        }
      }
    }
  }
  return $boxes
}

# Centre of the tallest M1 shape of a pin, where its via stack lands
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set best {}
  set tallest 0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M1" && [$box getDY] > $tallest} {
        set tallest [$box getDY]
        set best [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {![llength $best]} {
    error "trunk: [$inst getName]/[[$iterm getMTerm] getName] has no M1 shape"
  }
  lassign $best x y
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 {}
    MX { set y [expr {$height - $y}] }
    MY { set x [expr {$width - $x}] }
    R180 {
      set x [expr {$width - $x}]
      set y [expr {$height - $y}]
    }
    default { error "trunk: [$inst getName] has orientation [$inst getOrient]" }
  }
  lassign [$inst getLocation] origin_x origin_y
  return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
}

# Nearest x to a pin point at which a via stack clears the M5 straps and their stacks to M8
# and keeps 0.15 um from the stacks already placed on its net (avoid), since two stacks on one x
# meet a horizontal spine at one joint, where their two V6 cuts fall on each other (r29: Cut_Short
# on V6 at the east and west arms)
proc stack_x {x y {avoid {}}} {
  set clearance [ord::microns_to_dbu 0.1]
  set step [ord::microns_to_dbu 0.018]
  set apart [ord::microns_to_dbu 0.15]
  for {set k 0} {$k < 80} {incr k} {
    foreach candidate [list [expr {$x + $k * $step}] [expr {$x - $k * $step}]] {
      set clear 1
      foreach other $avoid {
        if {abs($candidate - $other) < $apart} {
          set clear 0
        }
      }
      foreach box $::trunk_straps {
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 && $y <= $y1 && $candidate > $x0 - $clearance && $candidate < $x1 + $clearance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "trunk: no via stack position within 1.4 um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

# Nearest lower-left x, in microns, at which a cell of the given width at y keeps 0.15 um clear
# of every M5 strap
proc clear_of_straps {x y width} {
  set y [ord::microns_to_dbu $y]
  set margin [ord::microns_to_dbu 0.15]
  set step [ord::microns_to_dbu 0.054]
  set width [ord::microns_to_dbu $width]
  set x [ord::microns_to_dbu $x]
  for {set k 0} {$k < 60} {incr k} {
    foreach candidate [list [expr {$x + $k * $step}] [expr {$x - $k * $step}]] {
      set clear 1
      foreach box $::trunk_straps {
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 && $y <= $y1 && [range_gap $candidate [expr {$candidate + $width}] $x0 $x1] < $margin} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [ord::dbu_to_microns $candidate]
      }
    }
  }
  return [ord::dbu_to_microns $x]
}

# Distance between two ranges, negative where they overlap
proc range_gap {low0 high0 low1 high1} {
  return [expr {max($low1 - $high0, $low0 - $high1)}]
}

# Stop on a trunk shape closer than the clearance to a shape of another trunk net on its layer
proc claim_shape {net layer x0 y0 x1 y1} {
  set spacing [ord::microns_to_dbu 0.064]
  foreach shape $::trunk_shapes {
    lassign $shape other other_layer ox0 oy0 ox1 oy1
    if {$other ne $net && $other_layer eq $layer &&
        [range_gap $x0 $x1 $ox0 $ox1] < $spacing && [range_gap $y0 $y1 $oy0 $oy1] < $spacing} {
      error "trunk: $net on $layer at ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) meets $other"
    }
  }
  lappend ::trunk_shapes [list $net $layer $x0 $y0 $x1 $y1]
}

# Track for a spine: on M6 a y over the span low to high in x, on M7 an x over the span in y. The
# spine keeps clear of the power vias under the M8 straps (M6) or over the M5 straps (M7), of
# every trunk pin near it and of the other nets' spines.
proc spine_track {net layer target low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [expr {$layer eq "M6" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
  set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  set half [expr {[[$rule getLayerRule [[ord::get_db_tech] findLayer $layer]] getWidth] / 2}]
  set keepout [expr {$half + [ord::microns_to_dbu 0.064]}]
  set pin_gap [ord::microns_to_dbu 0.3]
  set straps [expr {$layer eq "M6" ? $::trunk_m8 : $::trunk_straps}]
  set first [expr {round(double($target - $origin) / $step)}]
  for {set k 0} {$k < 200} {incr k} {
    foreach index [list [expr {$first + $k}] [expr {$first - $k}]] {
      set track [expr {$origin + $index * $step}]
      set clear 1
      foreach box $straps {
        lassign $box x0 y0 x1 y1
        if {$layer eq "M6"} {
          lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
        }
        if {[range_gap $low $high $y0 $y1] < $pin_gap && [range_gap $track $track $x0 $x1] < $keepout} {
          set clear 0
          break
        }
      }
      foreach pin $::trunk_pins {
        lassign $pin along across
        if {$layer eq "M6"} {
          lassign [list $across $along] along across
        }
        if {$clear && $across >= $low - $pin_gap && $across <= $high + $pin_gap && abs($along - $track) < $pin_gap} {
          set clear 0
        }
      }
      foreach shape $::trunk_shapes {
        lassign $shape other other_layer x0 y0 x1 y1
        if {$layer eq "M6"} {
          lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
        }
        if {$clear && $other ne $net && $other_layer eq $layer &&
            [range_gap $low $high $y0 $y1] < $keepout && [range_gap $track $track $x0 $x1] < $keepout} {
          set clear 0
        }
      }
      if {$clear} {
        return $track
      }
    }
  }
  error "trunk: no $layer track for $net"
}

# Whether an M6 branch at y from left to right keeps clear of the supply vias, which stand where
# an M5 strap crosses an M8 strap of its own net
proc branch_clear {left right y} {
  foreach box $::trunk_m8 {
    lassign $box x0 y0 x1 y1 supply
    if {$y <= $y0 - 100 || $y >= $y1 + 100} {
      continue
    }
    foreach strap $::trunk_straps {
      lassign $strap x0 y0 x1 y1 strap_supply
      if {$strap_supply eq $supply && $y > $y0 && $y < $y1 && [range_gap $left $right $x0 $x1] < 100} {
        return 0
      }
    }
  }
  return 1
}

# Plan one trunk net: a spine at three times the minimum width, on M6 when the pins spread wider
# than tall and on M7 otherwise, and a branch at the minimum width from the spine to each pin's
# via stack. Returns the encoder's steps: start LAYER X Y, pin ITERM, via NAME [JOINT],
# to X Y [JOINT], from JOINT [RULE].
# A trunk net's pins in a fixed order, by instance and pin name. The route stages take the pins off
# the trunk and put them back, which changes the order in which the net lists them; planned in
# that order, the trunk's stacks at the detailed route's end were not where the router had been
# kept from them (r32: a lane tap's stack moved by 0.16 um onto a signal wire, one short).
proc trunk_iterms {net} {
  return [lsort -command {apply {{a b} {
    string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" "[[$b getInst] getName]/[[$b getMTerm] getName]"
  }}} [$net getITerms]]
}

proc plan_trunk {net} {
  set name [$net getName]
  set pins {}
  foreach iterm [trunk_iterms $net] {
    set entry [concat [list $iterm] [dict get $::trunk_stacks [$iterm getId]]]
    if {[$iterm isOutputSignal]} {
      set pins [linsert $pins 0 $entry]
    } else {
      lappend pins $entry
    }
  }
  if {[llength $pins] < 2 || ![[lindex $pins 0 0] isOutputSignal]} {
    error "trunk: $name needs a driver and a load"
  }
  set xs [lmap pin $pins {lindex $pin 3}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set horizontal [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set spine_layer [expr {$horizontal ? "M6" : "M7"}]
  set branch_layer [expr {$horizontal ? "M7" : "M6"}]
  set along [expr {$horizontal ? $xs : $ys}]
  set across [expr {$horizontal ? $ys : $xs}]
  set low [tcl::mathfunc::min {*}$along]
  set high [tcl::mathfunc::max {*}$along]

  # An upright spine takes the first track, nearest the pins' mean or else nearest one of the pins,
  # from which no branch crosses the supply vias
  set targets [list [expr {[tcl::mathop::+ {*}$across] / [llength $across]}]]
  if {!$horizontal} {
    foreach x $xs {
      lappend targets [expr {$x - 400}] [expr {$x + 400}]
    }
  }
  foreach target $targets {
    set track [spine_track $name $spine_layer $target $low $high]
    set clear 1
    if {!$horizontal} {
      foreach pin $pins {
        lassign $pin iterm x y stack
        if {![branch_clear [expr {min($stack, $track)}] [expr {max($stack, $track)}] $y]} {
          set clear 0
        }
      }
    }
    if {$clear} {
      break
    }
  }
  set rule [[$net getNonDefaultRule] getLayerRule [[ord::get_db_tech] findLayer $spine_layer]]
  set half [expr {[$rule getWidth] / 2}]
  set branch_half [expr {[[[ord::get_db_tech] findLayer $branch_layer] getWidth] / 2}]
  if {$horizontal} {
    claim_shape $name M6 [expr {$low - $half}] [expr {$track - $half}] [expr {$high + $half}] [expr {$track + $half}]
  } else {
    claim_shape $name M7 [expr {$track - $half}] [expr {$low - $half}] [expr {$track + $half}] [expr {$high + $half}]
  }

  # Claim each pin's via stack and branch, where the stack clears the straps after a jog on M2
  set joints {}
  foreach pin $pins {
    lassign $pin iterm x y stack
    foreach layer {M2 M3 M4 M5} {
      claim_shape $name $layer [expr {min($x, $stack) - 50}] [expr {$y - 50}] [expr {max($x, $stack) + 50}] [expr {$y + 50}]
    }
    if {$horizontal} {
      lappend joints [list $stack $track]
      claim_shape $name M7 [expr {$stack - $branch_half}] [expr {min($y, $track) - $branch_half}] \
        [expr {$stack + $branch_half}] [expr {max($y, $track) + $branch_half}]
    } else {
      lappend joints [list $track $y]
      set left [expr {min($stack, $track)}]
      set right [expr {max($stack, $track)}]
      claim_shape $name M6 [expr {$left - $branch_half}] [expr {$y - $branch_half}] [expr {$right + $branch_half}] \
        [expr {$y + $branch_half}]
      if {![branch_clear $left $right $y]} {
        error "trunk: the M6 branch of $name at y [ord::dbu_to_microns $y] from x [ord::dbu_to_microns $left] to [ord::dbu_to_microns $right] meets supply vias"
      }
    }
  }

  # Driver: up its stack and along its branch to the first joint
  lassign [lindex $pins 0] iterm x y stack
  set steps [list [list start M1 $x $y] [list pin $iterm] [list via VIA12]]
  if {$stack != $x} {
    lappend steps [list to $stack $y]
  }
  foreach via {VIA23 VIA34 VIA45 VIA56} {
    lappend steps [list via $via]
  }
  if {$horizontal} {
    lappend steps [list via VIA67] [list to $stack $track] [list via VIA67 joint_0]
  } else {
    lappend steps [list to $track $y] [list via VIA67 joint_0]
  }

  # Spine from the driver's joint to either side, naming each joint on the way
  set axis [expr {$horizontal ? 0 : 1}]
  set start [lindex $joints 0 $axis]
  set ahead {}
  set behind {}
  foreach index [lsort -integer -indices [lmap joint $joints {lindex $joint $axis}]] {
    if {$index == 0} {
      continue
    }
    if {[lindex $joints $index $axis] > $start} {
      lappend ahead $index
    } else {
      set behind [linsert $behind 0 $index]
    }
  }
  foreach side [list $ahead $behind] {
    if {[llength $side]} {
      lappend steps [list from joint_0 $rule]
      foreach index $side {
        lappend steps [list to {*}[lindex $joints $index] joint_$index]
      }
    }
  }

  # Loads: from each joint along the branch and down the stack to the pin
  for {set index 1} {$index < [llength $pins]} {incr index} {
    lassign [lindex $pins $index] iterm x y stack
    lappend steps [list from joint_$index] [list via VIA67]
    if {$horizontal} {
      lappend steps [list to $stack $y] [list via VIA67]
    } else {
      lappend steps [list to $stack $y]
    }
    foreach via {VIA56 VIA45 VIA34 VIA23} {
      lappend steps [list via $via]
    }
    if {$stack != $x} {
      lappend steps [list to $x $y]
    }
    lappend steps [list via VIA12] [list pin $iterm]
  }
  return $steps
}

# Minimum-area pad of a via stack on an intermediate layer at a point: the vias' own pads are
# smaller than each layer's minimum area (M2 and M3 0.000666 um2, M4 and M5 0.002, M6 0.0021875),
# and the router does not pad the trunk's special wires (r29: Min_Area on M2 to M6 at every stack).
# Each pad runs along the layer's direction at its minimum width. Returns {x0 y0 x1 y1}, or {} for
# a layer that needs none.
proc trunk_pad {layer x y} {
  switch $layer {
    M2 { return [list [expr {$x - 22}] [expr {$y - 9}] [expr {$x + 22}] [expr {$y + 9}]] }
    M3 { return [list [expr {$x - 9}] [expr {$y - 22}] [expr {$x + 9}] [expr {$y + 22}]] }
    M4 { return [list [expr {$x - 44}] [expr {$y - 12}] [expr {$x + 44}] [expr {$y + 12}]] }
    M5 { return [list [expr {$x - 12}] [expr {$y - 44}] [expr {$x + 12}] [expr {$y + 44}]] }
    M6 { return [list [expr {$x - 36}] [expr {$y - 16}] [expr {$x + 36}] [expr {$y + 16}]] }
  }
  return {}
}

# Write planned steps as the net's wire, with a pad after each via on an intermediate layer
proc write_trunk_wire {net steps} {
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set joints {}
  set joint_places {}
  foreach step $steps {
    switch [lindex $step 0] {
      start {
        lassign $step - layer x y
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
      }
      pin {
        $encoder addITerm [lindex $step 1]
      }
      via {
        set via [$tech findVia [lindex $step 1]]
        set id [$encoder addTechVia $via]
        set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] :
          [[$via getBottomLayer] getName]}]
        set pad [trunk_pad $layer $x $y]
        if {[llength $pad]} {
          lassign $pad x0 y0 x1 y1
          $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
        }
        if {[llength $step] > 2} {
          dict set joints [lindex $step 2] $id
          dict set joint_places [lindex $step 2] [list $layer $x $y]
        }
      }
      to {
        set x [lindex $step 1]
        set y [lindex $step 2]
        set id [$encoder addPoint $x $y]
        if {[llength $step] > 3} {
          dict set joints [lindex $step 3] $id
          dict set joint_places [lindex $step 3] [list $layer $x $y]
        }
      }
      from {
        lassign [dict get $joint_places [lindex $step 1]] layer x y
        if {[llength $step] > 2} {
          $encoder newPath [dict get $joints [lindex $step 1]] ROUTED [lindex $step 2]
        } else {
          $encoder newPath [dict get $joints [lindex $step 1]] ROUTED
        }
      }
    }
  }
  $encoder end
}

# Route every trunk net. Each pin's stack position is found first, so that every spine can keep
# clear of all trunk pins.
proc route_trunk {nets} {
  set ::trunk_straps [power_boxes M5]
  set ::trunk_m8 [power_boxes M8]
  set ::trunk_shapes {}
  set ::trunk_pins {}
  set ::trunk_stacks {}
  if {![llength $::trunk_straps] || ![llength $::trunk_m8]} {
    error "trunk: no M5 or M8 supply straps found"
  }
  set nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
  foreach net $nets {
    set placed {}
    foreach iterm [trunk_iterms $net] {
      lassign [pin_point $iterm] x y
      set stack [stack_x $x $y $placed]
      lappend placed $stack
      dict set ::trunk_stacks [$iterm getId] [list $x $y $stack]
      lappend ::trunk_pins [list $stack $y]
    }
  }
  foreach net $nets {
    write_trunk_wire $net [plan_trunk $net]
  }
}

# Hold the trunk that the tree stage routed. For the detailed route each trunk net is a special
# net with its wire as special wires, which the router neither routes nor moves but routes around.
# Left as an ordinary routed net, the trunk was rerouted with the signals. Its pins are taken off
# the net for the route and put back after it: with them on, the router aborted on a double free
# as it ended, after the last iteration (r27, and a two-iteration trial on the same database).
# hold_trunk returns the trunk nets; release_trunk gives them their pins and wires back.
set trunk_pad_blockages {}
proc hold_trunk {} {
  set block [ord::get_db_block]
  set trunk {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend trunk $net
    }
  }
  if {![llength $trunk]} {
    error "drt: no trunk net with the clock_trunk rule"
  }
  foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
      error "drt: trunk net [$net getName] has no route"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $piece]
          set via [$shape getTechVia]
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
          # The wire's pads (write_trunk_wire), which the path iterator does not return
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            set pad [trunk_pad [$layer getName] [$point getX] [$point getY]]
            if {[llength $pad]} {
              odb::dbSBox_create $swire $layer {*}$pad NONE
              # The router keeps the parallel spacing to a held pad but not the corner spacing
              # (one Corner_Spacing marker on M3 in r30), so a blockage 20 nm wider than the pad
              # keeps signal wires off its corners while the trunk is held
              if {[$layer getName] in {M3 M4 M5 M6}} {
                lassign $pad x0 y0 x1 y1
                lappend ::trunk_pad_blockages [odb::dbObstruction_create [ord::get_db_block] $layer \
                  [expr {$x0 - 20}] [expr {$y0 - 20}] [expr {$x1 + 20}] [expr {$y1 + 20}]]
              }
            }
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy [$net getWire]
    set ::trunk_held_pins($net) [$net getITerms]
    set ::trunk_held_ports($net) [$net getBTerms]
    set ::trunk_held_touch($net) [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm $::trunk_held_pins($net) {
      set inst [$iterm getInst]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $touch
    }
    foreach bterm $::trunk_held_ports($net) {
      $bterm disconnect
    }
    $net setSpecial
  }
  return $trunk
}

proc release_trunk {trunk} {
  foreach blockage $::trunk_pad_blockages {
    odb::dbObstruction_destroy $blockage
  }
  set ::trunk_pad_blockages {}
  foreach net $trunk {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $::trunk_held_pins($net) {
      set inst [$iterm getInst]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $touch
    }
    foreach bterm $::trunk_held_ports($net) {
      $bterm connect $net
    }
    $net setDoNotTouch $::trunk_held_touch($net)
  }
  route_trunk $trunk
}
