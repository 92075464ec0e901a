# Top clock H-tree and timing repair
source [file join [file dirname [info script]] corners_top.tcl]
source $flow_dir/scripts/summary.tcl
source $flow_dir/scripts/tree_top.tcl
read_design 4_place.odb
read_constraints $flow_dir/sdc/$level.func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
estimate_parasitics -placement

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Buffer the scan enable. Case analysis holds it constant in function mode, so neither buffer_ports
# nor the placement's repair touched its net of about 1,700 pins.
set scan_enable [get_ports scan_enable]
unset_case_analysis $scan_enable
set scan_term [$block findBTerm scan_enable]
set core [$block getCoreArea]
lassign [centre [$scan_term getBBox]] x y
set x [expr {min(max($x, [microns [$core xMin]] + 1), [microns [$core xMax]] - 1)}]
set y [expr {min(max($y, [microns [$core yMin]] + 1), [microns [$core yMax]] - 1)}]
insert_buffer -net [get_nets [[$scan_term getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_L \
  -location [list $x $y] -buffer_name scan_enable_input
repair_design
set_case_analysis 0 $scan_enable
detailed_placement
estimate_parasitics -placement

# Find the clock port, the partitions on its net and their clock pins
set clock_term [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set clock_net [$clock_term getNet]
lassign [centre [$clock_term getBBox]] axis_x
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict set partition_pins [[$iterm getInst] getName] $iterm
  }
}
if {[dict size $partition_pins] != 5} {
  error "cts: [dict size $partition_pins] partitions on the clock net, expected 5"
}

# Build the trees of the top's own registers and of reg_clk first, with the partitions taken off the
# clock net. The builder buffers again any trunk that it can trace from the clock pin, and with
# -clk_nets it does not balance the trees behind the clock gates, so it runs before the trunk is
# joined to the pin.
dict for {name iterm} $partition_pins {
  $iterm disconnect
}

# Whether a point, in um, lies on a partition or a macro
set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_boxes [$inst getBBox]
  }
}
proc on_block {x y} {
  foreach box $::block_boxes {
    if {$x * $::dbu > [$box xMin] && $x * $::dbu < [$box xMax] && $y * $::dbu > [$box yMin] && $y * $::dbu < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# The tree builder moves each clock gate that it may move to the centre of its registers' bounding
# box. Where that centre lies on a partition or a macro, legalization then takes the gate to the
# nearest free row: the merger's output gate, whose 64 result registers run from the south strip's west end up
# the west channel, went to (83.3, 10.8) um, 60 um from most of them, and its registers arrived
# 138 ps after the port registers' mean at the slow corner (547.6 against 409.1 ps, trial on the
# r30 placement, routed). Such a gate goes to its registers' median point instead, and is held
# there (FIRM) while the tree is built, since the builder leaves fixed cells where they are.
# A gate whose registers spread over more than 80 um (half the box's perimeter, twice the leaf
# clusters' diameter) is cloned: the clone, on the same enable, test enable and clock, takes the
# smaller of two clusters of the registers (two-means on their places), and each clone is held at
# its own registers' median. The output gate's registers are 57 in the west channel and 7 along
# the south strip up to 125 um west of them; held at their median and built as one tree, the far
# seven arrived 85 ps after the rest (598 against 513 ps, trial on the r30 placement). One
# register of the merger's lane 1 FIFO, in the west channel with the other 59 of its gate in the
# east channel, was clocked across the conditioner and read 76.9 ps at the slow corner at global
# route (trial on the r30 placement). Sign-off's equivalence check proves clock gates as enables,
# clones included.
source $flow_dir/scripts/clock_gates.tcl
set clock_gate_clones [clone_spread_clock_gates $block 80.0]

set held_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set places [clock_pin_places [[$inst findITerm GCLK] getNet]]
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  if {![llength $xs]} {
    continue
  }
  set clone [string match *_clone [$inst getName]]
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {![on_block $centre_x $centre_y] && !$clone} {
    continue
  }
  set median_x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
  set median_y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
  $inst setLocation [expr {round($median_x * $dbu)}] [expr {round($median_y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend held_gates $inst
  puts [format "cts: clock gate %s, its %d registers' box centred at (%.1f, %.1f) um%s, held at their median (%.1f, %.1f) um" \
    [$inst getName] [llength $xs] $centre_x $centre_y [expr {$clone ? "" : " on a block"}] $median_x $median_y]
}
if {[llength $held_gates]} {
  detailed_placement
}
foreach inst $held_gates {
  $inst setPlacementStatus FIRM
}

# The leaves keep a 60 ps slew at the slow corner and clusters of at most 40 um, so that no clock
# pin exceeds the 60 ps that sign-off allows at the typical corner.
set_wire_rc -clock -layer M5
configure_cts_characterization -max_slew 60
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable \
  -sink_clustering_max_diameter 40 -repair_clock_nets
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}
# Split the register tree's clock nets that span more than 45 um, as in the partitions. The merger's
# gated output and FIFO leaves follow their registers along the south edge, and with 6 to 13 sinks
# on one BUFx12f they reached 82.8 to 116.7 ps of slew at the typical corner (r29).
source $flow_dir/scripts/clock_split.tcl
for {set pass 0} {$pass < 3} {incr pass} {
  puts "cts: split [split_clock_leaves 45.0] clock nets longer than 45 um"
}
# Then split the nets whose estimated slew still reads over 35 ps at the slow corner, as in the
# partitions: a register-tree leaf of three sinks over 52 x 79 um read 75.6 ps at the typical corner
# after detailed route (r30). The trunk is not built yet, so only these trees are split. At 40 ps
# and four passes, the last pass still split two nets, and a split copy with three sinks over
# 51 um read 79.0 ps at the slow corner at global route (trial on the r30 placement).
# A repeater's halfway point can fall on a partition, and legalization then took one back to its
# driver, 126 um from the merger's output clock gate (trial on the r30 placement). Here it goes to
# the first point along the net, from halfway outwards, that no partition or macro covers.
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
  set blocks {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      lappend blocks [$other getBBox]
    }
  }
  set margin [expr {2 * [$block getDefUnits]}]
  foreach t {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9} {
    set x [expr {int([$from xCenter] + $t * ([$to xCenter] - [$from xCenter]))}]
    set y [expr {int([$from yCenter] + $t * ([$to yCenter] - [$from yCenter]))}]
    set covered 0
    foreach box $blocks {
      if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
          $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      break
    }
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]
puts "cts: split [split_slow_clock_nets 35.0 6] clock nets over 35 ps in all"
detailed_placement

# The builder balances the gated branches coarsely: on the r30 placement the sample buffer's two
# gates, 192 registers each along the south edge, came 83 and 94 ps before the mean of the top's
# registers at the slow corner. Each branch of clk whose registers' mean arrival lies more than
# half a stage (about 10 ps) before the median arrival of all the top's registers gets delay stages
# just ahead of its gate. The median, unlike the mean, stays put as the early branches move.
proc gated_register_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # The builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
      }
    }
  }
  return $pins
}
proc branch_mean {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival [get_full_name $pin] $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}
estimate_parasitics -placement
set gate_stages 0
set registers [lsort -real [register_arrivals slow]]
set gate_target [lindex $registers [expr {[llength $registers] / 2}]]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] ||
      [catch {clock_arrival [$gate getName]/CLK slow}]} {
    continue
  }
  set gate_pins [gated_register_pins $gate]
  if {![llength $gate_pins]} {
    continue
  }
  set gate_mean [branch_mean $gate_pins slow]
  set gate_first $gate_mean
  set stage_delay 20.0
  set gate_count 0
  while {$gate_target - $gate_mean > $stage_delay / 2 && $gate_count < 12} {
    set gate_input [$gate findITerm CLK]
    set gate_feed [$gate_input getNet]
    set stage [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clock_gate_stage_$gate_stages]
    lassign [$gate getLocation] x y
    $stage setLocation [expr {$x - round((0.6 + 0.6 * $gate_count) * $dbu)}] $y
    $stage setPlacementStatus PLACED
    $gate_input disconnect
    [$stage findITerm A] connect $gate_feed
    set stage_net [odb::dbNet_create $block clock_gate_stage_$gate_stages]
    $stage_net setSigType CLOCK
    [$stage findITerm Y] connect $stage_net
    $gate_input connect $stage_net
    incr gate_stages
    incr gate_count
    estimate_parasitics -placement
    set previous $gate_mean
    set gate_mean [branch_mean $gate_pins slow]
    set stage_delay [expr {$gate_mean - $previous}]
  }
  if {$gate_count} {
    puts [format "cts: %d stages ahead of %s, its %d registers from %+.1f to %+.1f ps of the median %.1f ps" \
      $gate_count [$gate getName] [llength $gate_pins] [expr {$gate_first - $gate_target}] [expr {$gate_mean - $gate_target}] $gate_target]
  }
}
puts "cts: $gate_stages delay stages ahead of clock gates"
detailed_placement
set register_pins [$clock_net getITerms]
puts "cts: top register tree built below [join [lmap iterm $register_pins {[$iterm getInst] getName}] {, }]"

# Sort the partitions by place: the conditioner spans the die's centre line, the lanes sit at the corners
set lanes {west {} east {}}
set south_lanes {}
set north_lanes {}
set lowest [tcl::mathfunc::min {*}[lmap iterm [dict values $partition_pins] {[[$iterm getInst] getBBox] yMin}]]
dict for {name iterm} $partition_pins {
  set box [[$iterm getInst] getBBox]
  if {[microns [$box xMin]] < $axis_x && [microns [$box xMax]] > $axis_x} {
    set conditioner $name
    continue
  }
  dict lappend lanes [expr {[microns [$box xMax]] < $axis_x ? "west" : "east"}] $name
  if {[$box yMin] == $lowest} {
    lappend south_lanes $box
  } else {
    lappend north_lanes $box
  }
}
foreach side {west east} {
  if {[llength [dict get $lanes $side]] != 2} {
    error "cts: expected two lanes on the $side side, found [dict get $lanes $side]"
  }
}

# Channel centre lines from the partitions' edges
set conditioner_box [[$block findInst $conditioner] getBBox]
set west_lane_box [[$block findInst [lindex [dict get $lanes west] 0]] getBBox]
set east_lane_box [[$block findInst [lindex [dict get $lanes east] 0]] getBBox]
set west_channel_x [expr {([microns [$west_lane_box xMax]] + [microns [$conditioner_box xMin]]) / 2}]
set east_channel_x [expr {([microns [$conditioner_box xMax]] + [microns [$east_lane_box xMin]]) / 2}]
set row_channel_y [expr {([microns [tcl::mathfunc::max {*}[lmap box $south_lanes {$box yMax}]]] +
  [microns [tcl::mathfunc::min {*}[lmap box $north_lanes {$box yMin}]]]) / 2}]
set strip_y [expr {([microns [[$block getDieArea] yMin]] + [microns $lowest]) / 2}]
puts [format "cts: trunk axis x %.2f um, channels at x %.2f and %.2f um, lane-row channel at y %.2f um, south strip at y %.2f um" \
  $axis_x $west_channel_x $east_channel_x $row_channel_y $strip_y]

# Place a clock buffer and return it. The buffer is moved off the M5 straps, so that its pins'
# via stacks to the trunk pass between the straps' own stacks.
set ::trunk_straps [power_boxes M5]
proc place_buffer {name master x y} {
  set master [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $master $name]
  set x [clear_of_straps $x $y [microns [$master getWidth]]]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Create a clock net from a buffer's output to the given input pins
proc drive_clock {name driver loads} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

# Root at the clock pin, driving the south trunk
set root [place_buffer clock_root BUFx24_ASAP7_75t_L $axis_x $strip_y]
[$root findITerm A] connect $clock_net
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx16f_ASAP7_75t_L
set trunk_nets {}

# Side branches: south strip, channel, lane-row channel, taps
set conditioner_pin [dict get $partition_pins $conditioner]
lassign [centre [$conditioner_pin getBBox]] conditioner_pin_x conditioner_pin_y
set tap_offset 1.6
set taps {}
foreach side {west east} channel_x [list $west_channel_x $east_channel_x] sign {-1 1} {
  set foot [place_buffer clock_${side}_foot $trunk_cell $channel_x $strip_y]
  set corner [place_buffer clock_${side}_corner $trunk_cell $channel_x $row_channel_y]

  # Tap each lane of this side beside its clock pin, and the conditioner (west) or its dummy (east) beside the column
  set tap_inputs {}
  set lane_x {}
  foreach lane [dict get $lanes $side] {
    set pin [dict get $partition_pins $lane]
    lassign [centre [$pin getBBox]] x y
    set y [expr {$y < $row_channel_y ? $y + $tap_offset : $y - $tap_offset}]
    set tap [place_buffer clock_tap_$lane $tap_cell $x $y]
    drive_clock clock_tap_$lane $tap [list $pin]
    dict set taps $lane $tap
    lappend tap_inputs [$tap findITerm A]
    lappend lane_x $x
  }
  set column_x [expr {$axis_x + $sign * ($axis_x - $conditioner_pin_x + $tap_offset)}]
  if {$side eq "west"} {
    set tap [place_buffer clock_tap_$conditioner $tap_cell $column_x $conditioner_pin_y]
    drive_clock clock_tap_$conditioner $tap [list $conditioner_pin]
    dict set taps $conditioner $tap
  } else {
    set tap [place_buffer clock_tap_dummy $tap_cell $column_x $conditioner_pin_y]
    set dummy $tap
  }
  lappend tap_inputs [$tap findITerm A]

  # Branch point midway between the lane pins and the column, so both arms are equally long
  set lane_x [expr {([lindex $lane_x 0] + [lindex $lane_x 1]) / 2}]
  set branch [place_buffer clock_${side}_branch $trunk_cell [expr {($lane_x + $column_x) / 2}] $row_channel_y]
  lappend trunk_nets [drive_clock clock_${side}_arms $branch $tap_inputs]
  lappend trunk_nets [drive_clock clock_${side}_row $corner [list [$branch findITerm A]]]
  lappend trunk_nets [drive_clock clock_${side}_channel $foot [list [$corner findITerm A]]]
  dict set feet $side $foot
}

# Sixth branch for the top's own registers, beside the root
set top_tap [place_buffer clock_top_tap $trunk_cell [expr {$axis_x + 2.0}] $strip_y]
lappend trunk_nets [drive_clock clock_south $root [list [[dict get $feet west] findITerm A] \
  [[dict get $feet east] findITerm A] [$top_tap findITerm A]]]
set top_net [drive_clock clock_top $top_tap $register_pins]
puts "cts: trunk of [llength $trunk_nets] nets, [dict size $taps] taps and a dummy, [llength $register_pins] top clock pins on [$top_net getName]"

# Legalize the trunk
detailed_placement
set clock_cells [concat [list $root $top_tap $dummy] [dict values $taps]]
foreach net $trunk_nets {
  lappend clock_cells [[$net getFirstOutput] getInst]
}
set clock_cells [lsort -unique $clock_cells]

# Give the trunk three times the minimum width on M6 and M7, since the kit forbids even multiples,
# and double spacing
create_ndr -name clock_trunk -width {M1:M5 *1 M6:M7 *3} -spacing {M1:M5 *1 M6:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
}

# Time the trunk with clock wires on M6
set_wire_rc -clock -layer M6
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Tap arrivals and their spread at one corner
set tap_pins [partition_clock_pins]
proc tap_spread {corner} {
  set arrivals [lmap pin [dict values $::tap_pins] {clock_arrival $pin $corner}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Size each tap buffer so that the five taps arrive together at both corners. A partition view
# written before the partition's own tree carries its whole clock net as pin load, so the loads can
# differ threefold. Each tap takes the cell nearest to the latest tap at its fastest.
set tap_cells {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set choices {}
dict for {name tap} $taps {
  foreach cell $tap_cells {
    $tap swapMaster [$db findMaster $cell]
    foreach corner {slow fast} {
      dict set choices $name $cell $corner [clock_arrival [dict get $tap_pins $name] $corner]
    }
  }
}
foreach corner {slow fast} {
  dict set target $corner [tcl::mathfunc::max {*}[lmap name [dict keys $taps] {
    tcl::mathfunc::min {*}[lmap cell $tap_cells {dict get $choices $name $cell $corner}]
  }]]
}
dict for {name tap} $taps {
  set best ""
  foreach cell $tap_cells {
    set miss 0.0
    foreach corner {slow fast} {
      set miss [expr {$miss + abs([dict get $choices $name $cell $corner] - [dict get $target $corner])}]
    }
    if {$best eq "" || $miss < $best_miss} {
      set best $cell
      set best_miss $miss
    }
  }
  $tap swapMaster [$db findMaster $best]
  puts [format "cts: tap %s %s, %.1f ps at the slow corner" $name $best [clock_arrival [dict get $tap_pins $name] slow]]
}
$dummy swapMaster [[dict get $taps $conditioner] getMaster]
foreach corner {slow fast} {
  lassign [tap_spread $corner] early late
  puts [format "cts: taps arrive %.1f to %.1f ps at the %s corner, spread %.1f ps" $early $late $corner [expr {$late - $early}]]
}

# Delay the sixth branch until the top's registers meet the partitions' mean arrival. Each stage
# goes just ahead of the top tap, in the south strip beside the root. The gap is read on wires
# estimated afresh after each change: read on the estimate from before the taps were resized and
# legalized, it stopped 5.5 ps short, and the tree stage then reported the top's registers 20.0 ps
# before the partitions' mean at the slow corner (r32).
proc arrival_gap {corner} {
  estimate_parasitics -placement
  set registers [register_arrivals $corner]
  return [expr {[partition_arrival $corner] - [tcl::mathop::+ {*}$registers] / [llength $registers]}]
}
foreach name [views_without_tree] {
  puts "cts: the view of $name has no clock tree, so its flops are taken at its tap"
}
set stage_cell BUFx4_ASAP7_75t_L
set stages {}
set gap [arrival_gap slow]
set stage_delay 0.0
puts [format "cts: top registers %+.1f ps from the partitions' mean arrival at the slow corner" [expr {-$gap}]]
while {$gap > $stage_delay / 2} {
  if {[llength $stages] >= 40} {
    error "cts: 40 delay stages leave the top registers [format %.1f $gap] ps ahead of the partitions"
  }
  set count [llength $stages]
  set stage [place_buffer clock_top_delay_$count $stage_cell [expr {$axis_x + 4.0 + 0.6 * $count}] $strip_y]
  set input [$top_tap findITerm A]
  set feed [$input getNet]
  $input disconnect
  [$stage findITerm A] connect $feed
  drive_clock clock_top_delay_$count $stage [list $input]
  lappend stages $stage
  set previous $gap
  set gap [arrival_gap slow]
  set stage_delay [expr {$previous - $gap}]
}

# Where the top's registers arrive more than half a stage after the partitions, the top tap moves
# ahead of the root, onto the clock pin's net, and the root takes delay stages ahead of it until
# the partitions meet the top's registers. The gated branches' stages above raise the top's mean.
if {$gap < -10.0} {
  set input [$top_tap findITerm A]
  $input disconnect
  $input connect $clock_net
  set gap [arrival_gap slow]
  puts [format "cts: top tap ahead of the root, top registers %+.1f ps from the partitions' mean arrival at the slow corner" [expr {-$gap}]]
  set stage_delay 20.0
  while {-$gap > $stage_delay / 2} {
    if {[llength $stages] >= 40} {
      error "cts: 40 delay stages leave the partitions [format %.1f [expr {-$gap}]] ps ahead of the top registers"
    }
    set count [llength $stages]
    set stage [place_buffer clock_root_delay_$count $stage_cell [expr {$axis_x - 4.0 - 0.6 * $count}] $strip_y]
    set input [$root findITerm A]
    set feed [$input getNet]
    $input disconnect
    [$stage findITerm A] connect $feed
    drive_clock clock_root_delay_$count $stage [list $input]
    lappend stages $stage
    set previous $gap
    set gap [arrival_gap slow]
    set stage_delay [expr {$gap - $previous}]
  }
}

# Legalize the resized taps and the delay stages, then hold the whole trunk in place through the
# repairs, with neither its buffers resized nor its nets buffered
detailed_placement
foreach inst [concat $clock_cells $stages] {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $clock_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]
foreach corner {slow fast} {
  puts [format "cts: %d delay stages, top registers %+.1f ps from the partitions' mean arrival at the %s corner" \
    [llength $stages] [expr {-[arrival_gap $corner]}] $corner]
}

# Buffer every partition output beside its pin where its net runs further than the channel. The
# partitions drive their pins from small cells (about 5 ps a femtofarad at the slow corner), and the
# repair does not buffer a net at a partition's pin.
estimate_parasitics -placement
set reach [ord::microns_to_dbu 12.0]
set port_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [centre [$iterm getBBox]] x y
    set far 0
    foreach load [$net getITerms] {
      lassign [centre [$load getBBox]] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > [microns $reach]} {
        set far 1
      }
    }
    foreach bterm [$net getBTerms] {
      set far 1
    }
    if {$far} {
      insert_buffer -net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
        -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] -buffer_name port_[incr port_buffers]
    }
  }
}
puts "cts: $port_buffers partition outputs buffered beside their pins"
detailed_placement

# Read the constraints again against the built tree
estimate_parasitics -placement
read_built_constraints
write_summary 5_cts_tree [tree_figures]

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Route the trunk on M6 and M7, where the routers leave it
route_trunk $trunk_nets
puts "cts: trunk of [llength $trunk_nets] nets routed on M6 and M7"

write_summary 5_cts [tree_figures]
write_stage 5_cts.odb
