# Timing ECO on the routed database, for a partition or the top
if {$::env(LEVEL) eq "cda_top"} {
  source [file join [file dirname [info script]] corners_top.tcl]
} else {
  source [file join [file dirname [info script]] corners.tcl]
}
source $flow_dir/scripts/summary.tcl
read_design 5_3_drt.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Time the routed wires at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_3_drt.spef
}
read_built_constraints
write_summary 5_4_eco_before

# Swap cells on the failing setup paths to their SLVT twins, where the hold slack allows. A twin has
# the same outline and pins, so the routing stays as it is. Resizing and buffering would need the router again, which on these
# databases stops on pins that lose their access points (DRT-1231).
proc slvt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> base vt]} {
    return ""
  }
  return [$::db findMaster ${base}SL]
}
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
  set outputs {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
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
    set inst [$block findInst $name]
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
proc slower_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> base vt]} {
    return ""
  }
  return [$::db findMaster ${base}[expr {$vt eq "SL" ? "L" : "R"}]]
}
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
      set inst [$block findInst $name]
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
    set inst [$block findInst $name]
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

# Count the pins still over their slew limit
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
set remaining [llength [slew_violators]]
puts "eco: $remaining pins over their slew limit after the swaps"
write_stage 5_4_eco.odb
file copy -force $level_dir/5_3_drt.spef $level_dir/5_4_eco.spef
write_summary 5_4_eco [list "cells swapped to SLVT $swapped" "cells swapped to a slower twin for hold $hold_swapped" \
  "pins over their slew limit $remaining"]
