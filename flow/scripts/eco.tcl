# Timing ECO on the routed database
source [file join [file dirname [info script]] corners.tcl]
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
write_summary 5_4_eco [list "cells swapped to SLVT $swapped" "pins over their slew limit $remaining"]
