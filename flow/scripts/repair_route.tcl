# Route repair on the routed lane: the markers that the last route (the ECO's or the detailed route's) left
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/scripts/summary.tcl
read_design 5_4_eco.odb
set block [ord::get_db_block]

# The markers of the last route: the ECO stage writes 5_4_eco_drc.rpt from its own route, or copies
# the detailed route's report when it inserts no cell (its swaps keep every cell's footprint), so
# the report always belongs to 5_4_eco.odb
if {![file exists $report_dir/5_4_eco_drc.rpt]} {
  error "repair: 5_4_eco_drc.rpt is missing"
}

# Marker boxes of a router report, in database units
proc read_markers {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline \
    {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  }
  if {[regexp -all -line {^violation type} $text] != [llength $boxes]} {
    error "repair: $path has markers without a box"
  }
  return $boxes
}
set eco_boxes [read_markers $report_dir/5_4_eco_drc.rpt]
puts "repair: [llength $eco_boxes] markers in 5_4_eco_drc.rpt"

# The detailed route stage blocks the strip that a register file's M4 obstruction leaves open along
# its east edge (block_open_macro_edges in detail_route.tcl), so that the router puts no line end
# there. Those blockages steer the router and are no layout: the GDS has no shape for them. The
# router holds wires to the spacing of wide metal from them, and so does sign-off's routing check,
# which reads them from the database: r35's lane ended its ECO route with M4 line ends of net2621
# and eco_slew_net_115119 13 nm east of the strip at u_state.g_bank[3].u_low, 113 nm from the
# macro's own obstruction, and sign-off marked net2621 (Metal Spacing and end-of-line spacing to
# "obstruction"). A reroute of the 98 nets within 1 um of the markers was still at 37 markers after
# 8 iterations and 45 minutes. Once routing is done, the blockages come off, and the wires are
# judged against the macro's own obstruction.
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set in_macro 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
        [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
      set in_macro 1
      break
    }
  }
  if {!$in_macro} {
    error "repair: a routing blockage at ([$box xMin], [$box yMin]) lies outside every macro"
  }
  odb::dbObstruction_destroy $obstruction
  incr removed
}
puts "repair: $removed routing blockages inside macros taken off"

# Check the routing rules again around each marker that the last route left, 4 um about it, one
# marker's window at a time, and keep the markers within 2 um of one (the check reads wires cut at
# its box's edge as line ends). One window around every marker at once took the whole lane when
# r39's ECO route left 206 markers across the die, and the check ran out of the machine's 47 GB.
set violations 0
if {[llength $eco_boxes]} {
  set margin [ord::microns_to_dbu 2.0]
  set text ""
  set index 0
  foreach box $eco_boxes {
    lassign $box x0 y0 x1 y1
    set check [list [expr {$x0 - 2 * $margin}] [expr {$y0 - 2 * $margin}] \
      [expr {$x1 + 2 * $margin}] [expr {$y1 + 2 * $margin}]]
    drt::check_drc -box $check -output_file $report_dir/5_5_repair_check_$index.rpt -marker_name repair
    set source [open $report_dir/5_5_repair_check_$index.rpt]
    append text [read $source]
    close $source
    file delete $report_dir/5_5_repair_check_$index.rpt
    incr index
  }
  set channel [open $report_dir/5_5_repair_check.rpt w]
  puts -nonewline $channel $text
  close $channel
  set channel [open $report_dir/5_5_repair_drc.rpt w]
  set seen [dict create]
  foreach entry [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox = [^\n]*\n} $text] {
    if {[dict exists $seen $entry]} {
      continue
    }
    dict set seen $entry 1
    regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry -> x0 y0 x1 y1
    set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]]
    set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
    set near 0
    foreach box $eco_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 - $margin && $x <= $bx1 + $margin && $y >= $by0 - $margin && $y <= $by1 + $margin} {
        set near 1
      }
    }
    if {$near} {
      puts -nonewline $channel $entry
      incr violations
    } else {
      puts "repair: check marker away from the route's markers, left to sign-off: [string map {\n { }} $entry]"
    }
  }
  close $channel
  if {[regexp -all -line {^violation type} $text] != [llength [regexp -all -inline {bbox = } $text]]} {
    error "repair: 5_5_repair_check.rpt has markers without a box"
  }
} else {
  file copy -force $report_dir/5_4_eco_drc.rpt $report_dir/5_5_repair_drc.rpt
}
puts "repair: $violations markers left by the routing check near the route's markers"
if {$violations > 0} {
  error "repair: $violations routing markers remain near the route's markers (5_5_repair_drc.rpt)"
}
write_stage 5_5_repair.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/5_5_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_5_repair.spef
}
read_built_constraints
write_summary 5_5_repair [list "router violations $violations" "routing blockages taken off $removed"]
