# Routed repairs that need the router, for eco.tcl: clock leaves over their slew target, signal
# pins over their slew limit and long wires on failing setup paths. Each new cell is named eco_*,
# every other cell stays where it is, and only the nets of new, resized or rewired cells are routed
# again, from an incremental global route.

# The database object of a timer name. The database keeps the brackets of a flattened name
# escaped (u_state.data\[49\]), the timer does not.
proc eco_db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
proc eco_db_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Worst slew at the slow corner over a net's input pins, in ps
proc eco_net_sink_slew {net_name} {
  set worst 0.0
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    return $worst
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Split each clock leaf net whose worst sink slew exceeds the target: a copy of its buffer on the
# same input net takes the far half of its sinks, as clock_split.tcl does by span in the tree stage.
# Both halves stay at one tree level, so the latency moves little. Returns the nets that changed.
set eco_split_copies {}
proc eco_split_clock_leaves {target} {
  set block [ord::get_db_block]
  set changed {}
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net isDoNotTouch]} {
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
    if {$driver eq "" || [llength $sinks] < 2} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set slew [eco_net_sink_slew [$net getName]]
    if {$slew <= $target} {
      continue
    }
    set box [$net getTermBBox]
    set wide [expr {[$box dx] >= [$box dy]}]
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
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
        set input_name [[$iterm getMTerm] getName]
      }
    }
    set copy [odb::dbInst_create $block [$inst getMaster] eco_clock_split_$index]
    set copy_net [odb::dbNet_create $block eco_clock_split_net_$index]
    incr index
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
    lappend changed $net $copy_net $input_net
    lappend ::eco_split_copies $copy
    puts [format "eco: clock net %s at %.1f ps split, %d of %d sinks to %s" [$net getName] $slew $count \
      [llength $sinks] [$copy getName]]
  }
  return $changed
}

# Larger drives of a cell, smallest area first: the same function name, any drive, this threshold
# voltage or SLVT
proc eco_larger_drives {master} {
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $name -> base drive vt]} {
    return {}
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_(L|SL)\$" $other_name -> other_vt]} {
        continue
      }
      set other_area [expr {[$other getWidth] * [$other getHeight]}]
      if {$other_area <= $area || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $other_name]} {
          set barred 1
        }
      }
      if {$barred} {
        continue
      }
      lappend found [list $other_area $other_name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Resize the driver of each signal pin over the slew limit to the smallest larger drive that brings
# its net under the target. Returns the resized instances.
proc eco_resize_slew_drivers {limit target} {
  set block [ord::get_db_block]
  set resized {}
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [eco_db_net [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [eco_db_inst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [lsearch -exact $resized $inst] >= 0} {
      continue
    }
    set before [eco_net_sink_slew [get_full_name $net]]
    set original [[$inst getMaster] getName]
    # The first drive under the target, or else the one with the least slew if that is under the limit
    set chosen ""
    set best_slew $limit
    set best ""
    foreach candidate [eco_larger_drives [$inst getMaster]] {
      replace_cell $cell $candidate
      set after [eco_net_sink_slew [get_full_name $net]]
      if {$after <= $target} {
        set chosen $candidate
        break
      }
      if {$after < $best_slew} {
        set best_slew $after
        set best $candidate
      }
    }
    if {$chosen eq "" && $best ne ""} {
      set chosen $best
      set after $best_slew
      replace_cell $cell $chosen
    }
    if {$chosen eq ""} {
      replace_cell $cell $original
      puts [format "eco: no larger drive of %s brings %s under %.0f ps" [$inst getName] $pin_name $limit]
      continue
    }
    lappend resized $inst
    puts [format "eco: %s %s to %s, slew at %s %.1f to %.1f ps" [$inst getName] $original $chosen \
      $pin_name $before $after]
  }
  return $resized
}

# Buffer each long wire on a setup path that misses by more than the given slack: a wire whose
# delay from its driver to the path's next pin exceeds the bound gets a buffer halfway, for that
# one load. Returns the new buffers.
proc eco_buffer_long_wires {slack_limit wire_bound buffer_cell} {
  set block [ord::get_db_block]
  set inserted {}
  set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $slack_limit -sort_by_slack]
  set wires {}
  foreach path $paths {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input" &&
          [string first / [get_full_name [lindex $previous 0]]] >= 0} {
        set delay [expr {$arrival - [lindex $previous 1]}]
        if {$delay > $wire_bound} {
          dict set wires [get_full_name $pin] [list [get_full_name [lindex $previous 0]] $delay]
        }
      }
      set previous [list $pin $arrival]
    }
  }
  set index 0
  dict for {load entry} $wires {
    lassign $entry driver delay
    set net [get_nets -of_objects [get_pins $load]]
    if {[[eco_db_net [get_full_name $net]] getSigType] eq "CLOCK"} {
      continue
    }
    set points {}
    foreach name [list $driver $load] {
      set inst [eco_db_inst [get_full_name [get_cells -of_objects [get_pins $name]]]]
      set box [$inst getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign $points x0 y0 x1 y1
    set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
    set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $load] -location [list $x $y] \
      -buffer_name eco_setup_buffer_$index -net_name eco_setup_net_$index
    set new_net [get_nets -of_objects [get_pins $load]]
    set new_driver [get_pins -of_objects $new_net -filter "direction==output"]
    set buffer [eco_db_inst [get_full_name [get_cells -of_objects $new_driver]]]
    if {$buffer eq "NULL"} {
      error "eco: no buffer found on the new net of $load"
    }
    lappend inserted $buffer
    puts [format "eco: %s to %s, %.1f ps of wire, buffered at (%.2f, %.2f) um" $driver $load $delay $x $y]
    incr index
  }
  return $inserted
}

# Repeat each signal net whose sink pins exceed the slew limit: one buffer halfway between the
# driver and the centre of those sinks takes them over, so that each half of the long wire drives
# less. The lane's routed wire14750 (a BUFx16f) reached four NAND2 pins some 70 um away at 352 ps
# in r33, against sign-off's 320 ps; a larger driver does not shorten the wire. Returns the new
# buffers.
proc eco_repeat_slew_nets {buffer_cell} {
  set by_net [dict create]
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set db_net [eco_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    dict lappend by_net $net $pin_name
  }
  set inserted {}
  set index 0
  dict for {net loads} $by_net {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "eco: $net has no single driver, left over its slew limit"
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      set box [[eco_db_inst [get_full_name [get_cells -of_objects [get_pins $load]]]] getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
    }
    set box [[eco_db_inst [get_full_name [get_cells -of_objects $driver]]] getBBox]
    set x [ord::dbu_to_microns [expr {round((([$box xMin] + [$box xMax]) / 2.0 + $sx) / 2.0)}]]
    set y [ord::dbu_to_microns [expr {round((([$box yMin] + [$box yMax]) / 2.0 + $sy) / 2.0)}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
    set new_driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0]]] -filter "direction==output"]
    set buffer [eco_db_inst [get_full_name [get_cells -of_objects $new_driver]]]
    if {$buffer eq "NULL"} {
      error "eco: no buffer found on the new net of [lindex $loads 0]"
    }
    lappend inserted $buffer
    puts [format "eco: %s repeated for %d pins over the slew limit, buffer at (%.2f, %.2f) um" $net \
      [llength $loads] $x $y]
    incr index
  }
  return $inserted
}

# A buffer beside each register input that misses hold, where its setup slack is at least the
# given reserve. Returns the new buffers.
proc eco_hold_buffers {pins setup_reserve buffer_cell} {
  set inserted {}
  set index 0
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "" || $setup eq "INF" || $setup < $setup_reserve} {
      puts [format "eco: %s misses hold by %.1f ps with %s ps of setup slack, left" $pin_name $hold $setup]
      continue
    }
    set box [[eco_db_inst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list $x $y] \
      -buffer_name eco_hold_buffer_$index -net_name eco_hold_net_$index
    set new_driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"]
    set buffer [eco_db_inst [get_full_name [get_cells -of_objects $new_driver]]]
    if {$buffer eq "NULL"} {
      error "eco: no buffer found on the new net of $pin_name"
    }
    lappend inserted $buffer
    puts [format "eco: %s hold %.1f ps, setup %.1f ps, buffered at (%.2f, %.2f) um" $pin_name $hold $setup $x $y]
    incr index
  }
  return $inserted
}

# Legalize the new and resized cells with every other cell locked, then take the wires off every
# net of theirs and of the rewired nets, route those again globally and in detail, and extract.
# Returns the router's violation count.
proc eco_route {edited rewired drc_report} {
  set block [ord::get_db_block]
  set keep {}
  foreach inst $edited {
    dict set keep [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets $rewired
  foreach inst $edited {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
  }
  set cleared 0
  foreach net [lsort -unique $nets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: $cleared nets' wires taken off for the route"
  global_route -end_incremental

  if {$::level eq "cda_top"} {
    set trunk [hold_trunk]
  }
  # The router can stop on a pin left without an access point (DRT-1231), on a net that no edit
  # touched, next to a new cell (conditioner, first trial of this stage). The wires of that pin's
  # net then come off too, and the route runs again.
  # The lane's route stops after 15 iterations: r38's ECO route was down to the detailed route's
  # own 18 markers by its 11th iteration and at 17 after its 30th, whose last 15 took some 30
  # minutes over the whole die.
  set_thread_count [expr {$::level eq "cda_lane" ? 12 : 8}]
  set end_iteration [expr {$::level eq "cda_lane" ? 15 : 30}]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $end_iteration} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt > 5 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
      error "eco: detailed route failed: $message"
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "eco: DRT-1231 on $inst_name/$pin_name, routing [$net getName] again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set violations [drt::detailed_route_num_drvs]
  puts "eco: $violations violations after detailed route"

  # Route again the nets of any violation left, as the detailed route stage does. One round at
  # most, and none on the lane: there the route keeps every other wire but sweeps the whole die
  # each iteration, some 8 minutes at first (r34), and r38's round took its markers from 17 to 30
  set rounds [expr {$::level eq "cda_lane" ? 0 : 1}]
  for {set round 1} {$violations > 0 && $round <= $rounds} {incr round} {
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    file copy -force $drc_report [file rootname $drc_report]_round$round.rpt
    set cleared 0
    foreach entry [lsort -unique [regexp -all -inline {net:\S+} $text]] {
      set net [$block findNet [string range $entry 4 end]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    if {!$cleared} {
      break
    }
    puts "eco: round $round routes $cleared nets of the violations again"
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 30
    set violations [drt::detailed_route_num_drvs]
    puts "eco: $violations violations after round $round"
  }
  if {$::level eq "cda_top"} {
    release_trunk $trunk
  }
  return $violations
}

# Port registers: the registers that the inputs reach and that reach the outputs, from the timer's
# paths at the slow corner. Returns the timer's clock pins of those registers.
proc eco_port_register_clocks {} {
  set clocks {}
  set inputs [all_inputs -no_clocks]
  foreach {from to} [list $inputs {} {} [all_outputs]] {
    if {[llength $from]} {
      set paths [find_timing_paths -path_delay max -from $from -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay max -to $to -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach path $paths {
      set points [get_property $path points]
      set pin [get_property [lindex $points [expr {[llength $from] ? "end" : 0}]] pin]
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      set clock [get_pins -quiet $cell/CLK]
      if {[llength $clock] == 1} {
        dict set clocks [get_full_name $clock] 1
      }
    }
  }
  return [dict keys $clocks]
}

# The clock cells of a register's gated branch: up its clock path through buffers to the nearest
# clock gate, that gate included. Empty where no gate lies within eight levels.
proc eco_gated_branch {clock_pin} {
  set cells {}
  set pin [get_pins $clock_pin]
  for {set level 0} {$level < 8} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    lappend cells [get_full_name $cell]
    if {[string match ICG* $master]} {
      return $cells
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  return {}
}

# Bring port registers whose clock arrives more than the bound from the port registers' mean at
# the slow corner back toward it, by a Vt swap of their gated branch: an SLVT twin for a late
# branch, a slower twin for an early one. Sign-off bounds each port register to 5% of the period
# from that mean, and the conditioner's FIFO output branches arrived 49.8 ps late against 47.05
# (r29). Returns the number of cells swapped.
proc eco_balance_port_registers {bound} {
  set clocks [eco_port_register_clocks]
  if {![llength $clocks]} {
    return 0
  }
  set arrivals {}
  foreach name $clocks {
    dict set arrivals $name [get_property [get_pins $name] arrival_max_rise]
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "eco: %d port registers, clock arrival %.1f to %.1f ps, mean %.1f ps" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  set late {}
  set early {}
  dict for {name arrival} $arrivals {
    if {$arrival > $mean + $bound} {
      foreach cell [eco_gated_branch $name] {
        dict set late $cell 1
      }
    } elseif {$arrival < $mean - $bound} {
      foreach cell [eco_gated_branch $name] {
        dict set early $cell 1
      }
    }
  }
  set swapped 0
  foreach {cells direction} [list [dict keys $late] faster [dict keys $early] slower] {
    foreach name $cells {
      set inst [eco_db_inst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      set twin [expr {$direction eq "faster" ? [slvt_twin $master] : [slower_twin $master]}]
      if {$twin eq "" || $twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr swapped
      puts "eco: $name $master to [$twin getName] for port register skew ($direction)"
    }
  }
  return $swapped
}

# Clock sinks and their clock cells, for the Vt balancing below. A sink is a register or a macro
# clock pin; its clock cells are the buffers, inverters and clock gates from the root down to it.
# Sets ::eco_sink_pin (sink -> timer clock pin), ::eco_sink_flop (sink -> 1 for a register, which
# flop skew counts), ::eco_cell_inst (clock cell -> database instance), ::eco_sink_cells (sink ->
# clock cells, root first) and ::eco_cell_checks (clock cell -> the sinks and clock gates below it,
# whose timing checks move with it).
proc eco_clock_structure {} {
  set block [ord::get_db_block]
  set ::eco_sink_pin [dict create]
  set ::eco_sink_flop [dict create]
  set ::eco_cell_inst [dict create]
  set ::eco_sink_cells [dict create]
  set ::eco_cell_checks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isSequential] || [$master isBlock]) || [string match ICG* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm clk]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sink [$inst getName]
    set pin [get_pins -quiet $sink/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
      continue
    }
    dict set ::eco_sink_pin $sink $pin
    dict set ::eco_sink_flop $sink [expr {![$master isBlock]}]
    set cells {}
    for {set level 0} {$level < 40} {incr level} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set cell_master [[$cell getMaster] getName]
      if {[string match ICG* $cell_master]} {
        set iterm [$cell findITerm CLK]
      } elseif {[regexp {^(BUF|INV|HB)} $cell_master]} {
        set iterm [$cell findITerm A]
      } else {
        break
      }
      set cells [linsert $cells 0 [$cell getName]]
      dict set ::eco_cell_inst [$cell getName] $cell
      if {$iterm eq "NULL"} {
        break
      }
    }
    dict set ::eco_sink_cells $sink $cells
    # The sink and every clock gate below a cell move with that cell
    set gates {}
    for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
      set cell [lindex $cells $index]
      if {[string match ICG* [[[dict get $::eco_cell_inst $cell] getMaster] getName]]} {
        lappend gates $cell
      }
      dict lappend ::eco_cell_checks $cell $sink {*}$gates
    }
  }
  foreach cell [dict keys $::eco_cell_checks] {
    dict set ::eco_cell_checks $cell [lsort -unique [dict get $::eco_cell_checks $cell]]
  }
}

# Slow-corner clock arrival of a sink, in ps
proc eco_sink_arrival {sink} {
  return [get_property [dict get $::eco_sink_pin $sink] arrival_max_rise]
}

# The slacks that a shift of a cell's clock moves against: for an earlier clock, setup at the
# inputs and hold at the outputs of each sink and clock gate below it; for a later clock, the
# reverse. Returns a list of pin, slack pairs.
proc eco_shift_slacks {cell direction} {
  set slacks {}
  foreach name [dict get $::eco_cell_checks $cell] {
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
      set pin_direction [get_property $pin direction]
      if {[get_property $pin is_clock] || $pin_direction ni {input output}} {
        continue
      }
      if {($direction eq "faster") == ($pin_direction eq "input")} {
        set slack [get_property $pin slack_max]
      } else {
        set slack [get_property $pin slack_min]
      }
      if {$slack ne "" && $slack ne "INF" && $slack < 1e6} {
        lappend slacks [get_full_name $pin] $slack
      }
    }
  }
  return $slacks
}

# Swap one clock cell to its faster or slower twin, and keep the swap only where every register
# below it stays inside the window [low, high] at the slow corner and no slack that the shift
# moves against ends under its margin worse than it was. Returns 1 if the swap stays.
proc eco_try_clock_swap {cell direction low high setup_margin hold_margin} {
  set inst [dict get $::eco_cell_inst $cell]
  set master [$inst getMaster]
  set twin [expr {$direction eq "faster" ? [slvt_twin [$master getName]] : [slower_twin [$master getName]]}]
  if {$twin eq "" || $twin eq "NULL"} {
    return 0
  }
  # Registers below that already sit at the window's near edge rule the cell out before a swap
  set registers {}
  foreach sink [dict get $::eco_cell_checks $cell] {
    if {[dict exists $::eco_sink_flop $sink] && [dict get $::eco_sink_flop $sink]} {
      set arrival [dict get $::eco_arrival $sink]
      if {($direction eq "faster" && $arrival < $low + 0.5) || ($direction eq "slower" && $arrival > $high - 0.5)} {
        return 0
      }
      lappend registers $sink
    }
  }
  set before [eco_shift_slacks $cell $direction]
  $inst swapMaster $twin
  set keep 1
  set moved {}
  foreach sink $registers {
    set arrival [eco_sink_arrival $sink]
    if {($direction eq "faster" && $arrival < $low) || ($direction eq "slower" && $arrival > $high)} {
      set keep 0
      break
    }
    lappend moved $sink $arrival
  }
  if {$keep} {
    set after [eco_shift_slacks $cell $direction]
    foreach {pin slack} $before {
      if {![dict exists $after $pin]} {
        continue
      }
      set margin [expr {($direction eq "faster") == ([get_property [get_pins $pin] direction] eq "input") ? $setup_margin : $hold_margin}]
      set new [dict get $after $pin]
      if {$new < $margin && $new < $slack - 0.05} {
        set keep 0
        break
      }
    }
  }
  if {!$keep} {
    $inst swapMaster $master
  } else {
    dict for {sink arrival} $moved {
      dict set ::eco_arrival $sink $arrival
    }
  }
  return $keep
}

# Bring the registers' clock arrivals at the slow corner into a window of the given half width
# around their mean, by Vt swaps of clock cells: on the path of each register outside the window,
# from the root down, the first cells whose every register stays in the window get their SLVT twin
# (late registers) or a slower twin (early ones). A swap keeps the routing, and stays only where
# the setup and hold slacks that it moves against keep their margins. The flop skew across the
# levels counts both partitions' spans, and the lane's registers spanned 97 ps at SS in r33.
# Returns the number of cells swapped.
proc eco_balance_clock_tree {half_window setup_margin hold_margin} {
  eco_clock_structure
  set flops [dict keys [dict filter $::eco_sink_flop value 1]]
  set arrivals {}
  set ::eco_arrival [dict create]
  foreach sink $flops {
    set arrival [eco_sink_arrival $sink]
    lappend arrivals $arrival
    dict set ::eco_arrival $sink $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [expr {$mean - $half_window}]
  set high [expr {$mean + $half_window}]
  set ::eco_window [list $low $high]
  puts [format "eco: %d registers, clock arrival %.1f to %.1f ps at SS, mean %.1f ps, window %.1f to %.1f ps" \
    [llength $flops] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $low $high]
  set swapped 0
  set tried [dict create]
  foreach direction {faster slower} {
    for {set round 0} {$round < 4} {incr round} {
      set outliers {}
      foreach sink $flops {
        set arrival [eco_sink_arrival $sink]
        dict set ::eco_arrival $sink $arrival
        if {$direction eq "faster" && $arrival > $high} {
          lappend outliers [list $sink [expr {$arrival - $high}]]
        } elseif {$direction eq "slower" && $arrival < $low} {
          lappend outliers [list $sink [expr {$low - $arrival}]]
        }
      }
      set changed 0
      foreach entry [lsort -real -decreasing -index 1 $outliers] {
        set sink [lindex $entry 0]
        foreach cell [dict get $::eco_sink_cells $sink] {
          set arrival [eco_sink_arrival $sink]
          if {$arrival >= $low && $arrival <= $high} {
            break
          }
          if {[dict exists $tried $direction,$cell]} {
            continue
          }
          dict set tried $direction,$cell 1
          if {[eco_try_clock_swap $cell $direction $low $high $setup_margin $hold_margin]} {
            incr changed
          }
        }
      }
      incr swapped $changed
      puts [format "eco: clock balance %s round %d, %d registers outside the window, %d cells swapped" \
        $direction $round [llength $outliers] $changed]
      if {!$changed} {
        break
      }
    }
  }
  set arrivals {}
  foreach sink $flops {
    lappend arrivals [eco_sink_arrival $sink]
  }
  puts [format "eco: registers' clock arrival now %.1f to %.1f ps at SS" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  return $swapped
}

# Mend a hold miss at a register whose data path has no slower cell left by an earlier clock: its
# clock cells from the leaf up get their SLVT twin, each kept only where the registers below stay
# in the window, setup keeps its margin and the hold of the paths that they launch its target. Returns the number of cells swapped.
proc eco_hold_by_clock {endpoint_pins hold_target setup_margin} {
  lassign $::eco_window low high
  if {![info exists ::eco_sink_cells]} {
    eco_clock_structure
  }
  set ::eco_arrival [dict create]
  dict for {sink flop} $::eco_sink_flop {
    if {$flop} {
      dict set ::eco_arrival $sink [eco_sink_arrival $sink]
    }
  }
  set swapped 0
  foreach pin_name $endpoint_pins {
    set sink [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
    set sink [[eco_db_inst $sink] getName]
    if {![dict exists $::eco_sink_cells $sink]} {
      continue
    }
    foreach cell [lreverse [dict get $::eco_sink_cells $sink]] {
      set slack [get_property [get_pins $pin_name] slack_min]
      if {$slack eq "" || $slack eq "INF" || $slack >= $hold_target} {
        break
      }
      if {[eco_try_clock_swap $cell faster $low $high $setup_margin $hold_target]} {
        incr swapped
      }
    }
  }
  return $swapped
}

# Spread a clock gate's arrivals across the corners: its single-fanout feed buffers to RVT and the
# buffers of its gated tree to SLVT. RVT slows more from FF to SS than SLVT, so the gated
# registers' clock comes earlier at FF and later at SS, and the gate's enable gets a later clock at
# SS. The swaps stand only if the worst slack, setup and hold, over the gate's enable and its
# registers' inputs improves, and the design's worst slack ends no lower than both.
proc eco_gate_window {gate_name} {
  set gate [get_cells $gate_name]
  set feed {}
  set pin [get_pins -of_objects $gate -filter "direction==input && is_clock==1"]
  while {1} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] != 1} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    lappend feed [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }

  # Walk the gated tree through its buffers to the registers
  set tree {}
  set registers {}
  set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[string match BUF* [get_property $cell ref_name]]} {
          lappend tree [get_full_name $cell]
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        } else {
          lappend registers $cell
        }
      }
    }
    set nets $next
  }
  set ends [get_pins -of_objects $gate -filter "direction==input && is_clock==0"]
  foreach register $registers {
    lappend ends {*}[get_pins -quiet -of_objects $register -filter "direction==input && is_clock==0"]
  }

  set before [eco_worst_window $ends]
  set design_before [eco_worst_design]
  set swapped {}
  foreach {names vt} [list $feed R $tree SL] {
    foreach name $names {
      set inst [eco_db_inst $name]
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base]} {
        continue
      }
      set twin [$::db findMaster ${base}$vt]
      if {$twin eq "NULL" || $twin eq $master} {
        continue
      }
      $inst swapMaster $twin
      lappend swapped $inst $master
    }
  }
  set after [eco_worst_window $ends]
  set design_after [eco_worst_design]
  if {$after <= $before || $design_after < min($design_before, $after) - 0.05} {
    foreach {inst master} $swapped {
      $inst swapMaster $master
    }
    puts [format "eco: gate %s keeps its cells (worst slack at its pins %.1f ps, %.1f ps with the swaps, %.1f ps in the design)" \
      $gate_name $before $after $design_after]
    return 0
  }
  puts [format "eco: gate %s, %d feed cells to RVT and %d tree cells to SLVT, worst slack %.1f -> %.1f ps over %d pins" \
    $gate_name [llength $feed] [llength $tree] $before $after [llength $ends]]
  return [expr {[llength $swapped] / 2}]
}

proc eco_worst_window {pins} {
  sta::arrivals_invalid
  set worst 1e9
  foreach pin $pins {
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc eco_worst_design {} {
  sta::arrivals_invalid
  return [expr {min([worst_slack -max], [worst_slack -min])}]
}
