# Timing ECO on the routed database, for a partition or the top
if {$::env(LEVEL) eq "cda_top"} {
  source [file join [file dirname [info script]] corners_top.tcl]
} else {
  source [file join [file dirname [info script]] corners.tcl]
}
source $flow_dir/scripts/summary.tcl
source $flow_dir/scripts/eco_route.tcl
if {$::env(LEVEL) eq "cda_top"} {
  source $flow_dir/scripts/tree_top.tcl
}
read_design 5_3_drt.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Time the routed wires at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_3_drt.spef
}
read_built_constraints
write_summary 5_4_eco_before

# Pins over their slew limit
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Repairs that need the router. Clock leaves over 60 ps at the slow corner are split: sign-off
# allows 60 ps at the typical corner, and r29 left 41 lane, 36 conditioner and 44 top clock pins
# over it, on leaves whose slew is mostly wire (a BUFx24 in place of the lane's worst BUFx8 leaf
# still read 61.6 ps). Signal pins over 290 ps get a larger driver: the lane's routed
# place2582/A read 363 ps against 320 in r29 and no Vt swap reaches it. Wires of more than 25 ps
# on paths that miss setup by over 5 ps get a buffer halfway: the top's output clock gate enable
# lost 71 ps to one routed wire in r29.
# They run only with ECO_ROUTE=1 (make ECO_ROUTE=1), since none has yet served on a routed
# database here (r30); the partitions' narrower routed repairs after the swaps, below, replace them.
# Their swaps come after the extraction, which drops the route's patches, so the database that this
# path writes lacks them (r34): it is not for use until that changes. In the lane the route of the split leaves and of the 1,020 nets around the new
# cells gave rerouted clock nets up to 34 fF, and hold at the fast corner went from +1.0 to
# -37.4 ps. In the conditioner the route stopped four times on scan pins left without an access
# point (DRT-1231), each after some 25 minutes. At the top its first route left 347 markers, where
# the stage's input had none.
set rewired {}
set edited {}
set_max_transition 290 [current_design]
if {$::env(ECO_ROUTE)} {
  global_route -start_incremental
  set rewired [eco_split_clock_leaves 60.0]
  set edited $::eco_split_copies
  set resized [eco_resize_slew_drivers 290 250]
  set buffers [eco_buffer_long_wires -5.0 25.0 BUFx4_ASAP7_75t_SL]
  set edited [concat $edited $resized $buffers]
}
set route_markers ""
if {[llength $edited]} {
  puts "eco: [llength $edited] cells new or resized, routing their nets again"
  set route_markers [eco_route $edited $rewired $report_dir/5_4_eco_drc.rpt]
  # Time the new wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $level_dir/5_4_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/5_4_eco.spef
  }
  read_built_constraints
} else {
  file copy -force $level_dir/5_3_drt.spef $level_dir/5_4_eco.spef
  file copy -force $report_dir/5_3_drt_drc.rpt $report_dir/5_4_eco_drc.rpt
}
write_summary 5_4_eco_routed

# Twins of a cell at another threshold voltage, with the same outline and pins
proc slvt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> base vt]} {
    return ""
  }
  return [$::db findMaster ${base}SL]
}
proc slower_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> base vt]} {
    return ""
  }
  return [$::db findMaster ${base}[expr {$vt eq "SL" ? "L" : "R"}]]
}

# Port registers: a late gated branch gets SLVT clock cells, an early one slower twins, where the
# register's clock arrives more than 4% of the period from the port registers' mean (sign-off's
# bound is 5%)
set port_swaps [eco_balance_port_registers [expr {0.04 * [get_property [get_clocks clk] period]}]]
puts "eco: $port_swaps clock cells swapped for port register skew"

# Partitions: bring every register's clock within 30 ps of the registers' mean at SS where the
# slacks allow, since the flop skew across the levels adds the partitions' spans (r33: lanes 97 ps,
# conditioner 86 ps, 125.4 ps across the levels against 100). Setup keeps 10 ps, hold 6 ps.
set balance_swaps 0
if {$::env(LEVEL) ne "cda_top"} {
  set balance_swaps [eco_balance_clock_tree 30.0 10.0 6.0]
}
puts "eco: $balance_swaps clock cells swapped to balance the registers' clock arrivals"

# Lane: the input registers behind the arrival clock gate are clocked about 50 ps after the input
# delays' reference at FF and 20 ps before it at SS, so the slot ports' paths missed hold at FF and
# setup at SS together (r40)
set gate_swaps 0
if {$::env(LEVEL) eq "cda_lane"} {
  set gate_swaps [eco_gate_window u_input.u_arrival_gate.u_icg]
}

# Swap cells on the failing setup paths to their SLVT twins, where the hold slack allows. A twin has
# the same outline and pins, so the routing stays as it is.
set margin 5.0
set hold_margin 15.0
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  # Collect the pins first, since a hold query or a swap invalidates the paths found
  # The endpoint's register counts by its output pins, since its SLVT twin has a shorter setup time
  set outputs {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    set endpoint [get_property [lindex [get_property $path points] end] pin]
    if {[string first / [get_full_name $endpoint]] >= 0} {
      foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "direction==output"] {
        lappend outputs $pin
      }
    }
  }
  set candidates {}
  foreach pin [lsort -unique $outputs] {
    if {[get_property $pin slack_min] >= $hold_margin} {
      lappend candidates [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set changed 0
  foreach name [lsort -unique $candidates] {
    set inst [eco_db_inst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set twin [slvt_twin [[$inst getMaster] getName]]
    if {$twin eq "" || $twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    incr changed
  }
  incr swapped $changed
  puts [format "eco: round %d, %d paths under %.1f ps, %d cells swapped to SLVT" $round [llength $paths] $margin $changed]
  if {!$changed} {
    break
  }
}
puts "eco: $swapped cells swapped to SLVT"

# Mend the last hold misses by swapping one cell on each failing hold path to its slower twin
# (SLVT to LVT, LVT to RVT), the cell with the most setup slack through it, where that slack
# allows. The lane's routed database missed hold at the fast corner by up to 2.2 ps on five
# endpoints that global route had left with 10 ps (r27). Hold is judged here with 4 ps to spare,
# since sign-off's own extraction reads it a few picoseconds apart.
set hold_target 4.0
set setup_reserve 25.0
set hold_swapped 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  # Collect each path's output pins first, since a slack query or a swap invalidates the paths
  # found, and then choose each path's cell
  set path_pins {}
  foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend pins [get_full_name $pin]
      }
    }
    lappend path_pins $pins
  }
  set chosen {}
  foreach pins $path_pins {
    set best ""
    set best_slack $setup_reserve
    foreach pin_name $pins {
      set setup_slack [get_property [get_pins $pin_name] slack_max]
      if {$setup_slack eq "INF" || $setup_slack < $best_slack} {
        continue
      }
      set name [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
      set inst [eco_db_inst $name]
      if {$inst eq "NULL" || [slower_twin [[$inst getMaster] getName]] in {"" NULL}} {
        continue
      }
      set best $name
      set best_slack $setup_slack
    }
    if {$best ne ""} {
      lappend chosen $best
    }
  }
  set changed 0
  foreach name [lsort -unique $chosen] {
    set inst [eco_db_inst $name]
    $inst swapMaster [slower_twin [[$inst getMaster] getName]]
    incr changed
  }
  incr hold_swapped $changed
  puts [format "eco: hold round %d, %d paths under %.1f ps, %d cells swapped to a slower twin" \
    $round [llength $paths] $hold_target $changed]
  if {!$changed} {
    break
  }
}
puts "eco: $hold_swapped cells swapped to a slower twin for hold"

# Hold misses left where no data cell has a slower twin get an earlier clock at their register
# (partitions): the lane's input registers behind the delayed input clock gate missed by 2.8 ps at
# FF in r33 with three RVT hold buffers on each path
set clock_hold_swaps 0
if {$::env(LEVEL) ne "cda_top"} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack] {
    set pin [get_property [lindex [get_property $path points] end] pin]
    if {[string first / [get_full_name $pin]] >= 0} {
      lappend endpoints [get_full_name $pin]
    }
  }
  set clock_hold_swaps [eco_hold_by_clock [lsort -unique $endpoints] $hold_target 10.0]
}
puts "eco: $clock_hold_swaps clock cells swapped to SLVT for hold"

# Hold misses still left on paths whose setup slack is under the swaps' reserve above: try each
# data cell of the failing path to its slower twin, time it, and keep the swap only where the
# endpoint's hold slack improves and the setup slack through the cell stays at 8 ps or more. r38's
# lane kept 30 input-port registers between -3.5 and 0 ps of hold at FF with 13 to 26 ps of setup
# slack at SS, under the 25 ps reserve of the swaps above and the 30 ps of the hold buffers below.
proc eco_hold_by_trial_twins {hold_target setup_floor} {
  set kept 0
  for {set round 0} {$round < 3} {incr round} {
    set path_pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $hold_target -sort_by_slack] {
      set points [get_property $path points]
      set pins {}
      foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
          lappend pins [get_full_name $pin]
        }
      }
      lappend path_pins [get_full_name [get_property [lindex $points end] pin]] $pins
    }
    set changed 0
    foreach {endpoint pins} $path_pins {
      foreach pin_name $pins {
        set hold [get_property [get_pins $endpoint] slack_min]
        if {$hold eq "" || $hold eq "INF" || $hold >= $hold_target} {
          break
        }
        set inst [eco_db_inst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]]
        if {$inst eq "NULL"} {
          continue
        }
        set master [$inst getMaster]
        # Registers and clock gates keep their cells: their twins move setup and clock arrival too
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]} {
          continue
        }
        set twin [slower_twin [$master getName]]
        if {$twin eq "" || $twin eq "NULL"} {
          continue
        }
        $inst swapMaster $twin
        set new_hold [get_property [get_pins $endpoint] slack_min]
        set setup [get_property [get_pins $pin_name] slack_max]
        if {$setup ne "INF" && $setup >= $setup_floor && $new_hold > $hold + 0.05} {
          puts [format "eco: %s to %s, hold at %s %.1f -> %.1f ps, setup through it %.1f ps" \
            [$inst getName] [$twin getName] $endpoint $hold $new_hold $setup]
          incr changed
        } else {
          $inst swapMaster $master
        }
      }
    }
    incr kept $changed
    puts [format "eco: trial hold round %d, %d paths under %.1f ps, %d cells kept at a slower twin" \
      $round [expr {[llength $path_pins] / 2}] $hold_target $changed]
    if {!$changed} {
      break
    }
  }
  return $kept
}
set trial_hold_swaps [eco_hold_by_trial_twins $hold_target 8.0]
puts "eco: $trial_hold_swaps cells kept at a slower twin for hold by trial"

# Partitions: the misses that no swap mends get cells of their own, and only the nets of those
# cells are routed again, from an incremental global route. A net with pins over the slew limit
# gets a repeater (eco_repeat_slew_nets); a register input that still misses hold by more than half
# the target, with setup slack for it, gets an RVT buffer beside the register. In r33 the lane kept
# four pins at 352 ps on one long wire, and 29 input-port registers behind the delayed input clock
# gate at -2.8 ps at FF, after the swaps.
# Nets routed again because sign-off's routing check marked them where the router saw nothing. The
# names belong to one netlist, so the list is empty until a layout's sign-off names such a net.
set reroute_nets [dict create cda_lane {} cda_conditioner {}]
set repairs {}
set rerouted {}
set written 0
if {!$::env(ECO_ROUTE) && $::env(LEVEL) ne "cda_top"} {
  foreach name [dict get $reroute_nets $::env(LEVEL)] {
    set net [eco_db_net $name]
    if {$net eq "NULL"} {
      error "eco: net $name to route again is not in the design"
    }
    lappend rerouted $net
  }
  set hold_pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max [expr {$hold_target / 2.0}] -sort_by_slack] {
    set pin [get_property [lindex [get_property $path points] end] pin]
    if {[string first / [get_full_name $pin]] >= 0} {
      lappend hold_pins [get_full_name $pin]
    }
  }
  set hold_pins [lsort -unique $hold_pins]
  set slew_pins [slew_violators]
  if {[llength $hold_pins] || [llength $slew_pins] || [llength $rerouted]} {
    global_route -start_incremental
    set repairs [eco_repeat_slew_nets BUFx4f_ASAP7_75t_L]
    lappend repairs {*}[eco_hold_buffers $hold_pins 30.0 BUFx2_ASAP7_75t_R]
  }
  if {[llength $repairs] || [llength $rerouted]} {
    puts "eco: [llength $repairs] new cells after the swaps and [llength $rerouted] nets named, routing their nets"
    set route_markers [eco_route $repairs $rerouted $report_dir/5_4_eco_drc.rpt]
    # Write the routed database before the extraction, which drops the router's patches: r34's lane,
    # written after it, lost every patch and sign-off found 22,000 minimum-area and corner-spacing
    # markers. Nothing edits the database after this point.
    write_stage 5_4_eco.odb
    set written 1
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $level_dir/5_4_eco.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $level_dir/5_4_eco.spef
    }
    read_built_constraints
  }
}

set remaining [llength [slew_violators]]
puts "eco: $remaining pins over their slew limit after the swaps"
if {!$written} {
  write_stage 5_4_eco.odb
}
# The swaps leave sta::worst_slack with arrivals of the cells before them; time the final netlist afresh
sta::arrivals_invalid
write_summary 5_4_eco [list "cells new or resized before the route [llength $edited]" \
  "cells new after the swaps [llength $repairs]" "nets named for a new route [llength $rerouted]" \
  "clock cells swapped for port register skew $port_swaps" \
  "clock cells swapped to balance clock arrivals $balance_swaps" \
  "clock cells swapped across the arrival gate $gate_swaps" "clock cells swapped for hold $clock_hold_swaps" \
  "cells swapped to SLVT $swapped" "cells swapped to a slower twin for hold $hold_swapped" \
  "cells kept at a slower twin for hold by trial $trial_hold_swaps" \
  "pins over their slew limit $remaining"]
