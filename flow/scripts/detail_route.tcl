# Detailed route
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/scripts/summary.tcl
read_design 5_2_grt.odb
if {![grt::have_routes]} {
  error "drt: 5_2_grt.odb holds no global route"
}

# Block the edge strips that a macro's obstruction leaves open on a layer where the macro has no
# signal pin there (its supply rails, already joined to the grid, may reach into them). The register file's M4 obstruction stops 0.1 um short of both its west edge, where its pins
# are, and its east edge, where it has none: the lane's router put M4 line ends into that east strip
# against the obstruction (Metal Spacing and end-of-line spacing at u_state.g_bank[3].u_low, r32),
# and r29's M4 short beside u_state.g_bank[2].u_low was of the same class.
proc block_open_macro_edges {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      error "drt: [$inst getName] stands in $orient, which the edge blockage does not handle"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL" || [$obstruction yMin] > 0 || [$obstruction yMax] < $height} {
        continue
      }
      set strips {}
      if {[$obstruction xMin] > 0} {
        lappend strips [list 0 [$obstruction xMin]]
      }
      if {[$obstruction xMax] < $width} {
        lappend strips [list [$obstruction xMax] $width]
      }
      foreach strip $strips {
        lassign $strip low high
        set pinned 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
              if {[$shape getTechLayer] eq $layer && [$shape xMax] > $low && [$shape xMin] < $high} {
                set pinned 1
              }
            }
          }
        }
        if {$pinned} {
          continue
        }
        if {$orient eq "MY"} {
          lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high
        }
        odb::dbObstruction_create $block $layer [expr {[$box xMin] + $low}] [$box yMin] \
          [expr {[$box xMin] + $high}] [$box yMax]
        incr count
      }
    }
  }
  puts "drt: $count open macro edge strips blocked"
}
block_open_macro_edges [ord::get_db_block]

# Route on the layers that read_design set, on a pinned thread count so that runs repeat: twelve for
# the lane, whose route is the longest stage of the build, and eight for the conditioner. The
# router stops after 30 iterations, and the nets of what is left are routed again below in as
# many rounds as the level's DRT_ROUNDS: the lane's r31 route held 4 violations from its 12th
# iteration to its 46th, whose last tiles iterations took over half an hour each (2 h 45 min in
# all, stopped), while the conditioner's route ends clean after 15.
# Each iteration writes its markers (5_3_drt_drc.rpt-<iteration>), so that a slow route's spots can
# be read while it runs.
set_thread_count [expr {$::env(LEVEL) eq "cda_lane" ? 12 : 8}]
detailed_route -output_drc $report_dir/5_3_drt_drc.rpt -verbose 1 -droute_end_iter 30 \
  -drc_report_iter_step 1
set violations [drt::detailed_route_num_drvs]
puts "drt: $violations violations after detailed route"

# Route again the nets of any violation left, with every signal net whose global route passes
# within a margin of it (1 um in the first round, 3 um in the second), so that the router can
# re-solve the spot and not only the nets that it could not place: r32's first round, which
# routed only the violations' four nets again, left 10 violations at the same register-file
# edge. Clock nets keep their wires. No cell moves, so every pin keeps its access points.
set block [ord::get_db_block]
proc violation_boxes {text} {
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline \
    {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  }
  return $boxes
}
proc nets_near {block boxes margin} {
  set margin [ord::microns_to_dbu $margin]
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      set hit 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$b xMax] >= $x0 - $margin && [$b xMin] <= $x1 + $margin &&
            [$b yMax] >= $y0 - $margin && [$b yMin] <= $y1 + $margin} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}
set rounds $::env(DRT_ROUNDS)
foreach round {1 2} margin {1.0 3.0} {
  if {$round > $rounds || $violations == 0} {
    break
  }
  set channel [open $report_dir/5_3_drt_drc.rpt]
  set text [read $channel]
  close $channel
  file copy -force $report_dir/5_3_drt_drc.rpt $report_dir/5_3_drt_drc_round$round.rpt
  set boxes [violation_boxes $text]
  if {![llength $boxes]} {
    error "drt: no violation box read from 5_3_drt_drc.rpt"
  }
  set names {}
  foreach entry [lsort -unique [regexp -all -inline {net:\S+} $text]] {
    lappend names [string range $entry 4 end]
  }
  set cleared 0
  foreach name [lsort -unique [concat $names [nets_near $block $boxes $margin]]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  if {!$cleared} {
    break
  }
  puts "drt: round $round routes $cleared nets within $margin um of the violations again"
  detailed_route -output_drc $report_dir/5_3_drt_drc.rpt -verbose 1 -droute_end_iter 30
  set violations [drt::detailed_route_num_drvs]
  puts "drt: $violations violations after round $round"
}
write_stage 5_3_drt.odb

# Time the routed wires, reading the extracted parasitics into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/5_3_drt.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_3_drt.spef
}
read_built_constraints
write_summary 5_3_drt [list "router violations $violations"]
