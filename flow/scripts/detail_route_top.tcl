# Top detailed route
source [file join [file dirname [info script]] corners_top.tcl]
source $flow_dir/scripts/summary.tcl
source $flow_dir/scripts/tree_top.tcl
read_design 5_2_grt.odb
set block [ord::get_db_block]

# Stop unless the global route left guides. The trunk has its wires instead, which
# grt::have_routes takes for a missing route.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {!$guided} {
  error "drt: 5_2_grt.odb holds no global route"
}

# Hold the trunk that the tree stage routed (hold_trunk in tree_top.tcl)
set trunk [hold_trunk]
puts "drt: [llength $trunk] trunk nets held as special wires"

# Route on the layers that read_design set, then give the trunk its wires back
# Route on a pinned eight threads so that runs repeat
set_thread_count 8
detailed_route -output_drc $report_dir/5_3_drt_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "drt: $violations violations after detailed route"
release_trunk $trunk
write_stage 5_3_drt.odb

# Report each trunk net's wire below M6 longer than the short stubs down to its buffers' pins.
# Each stub is judged on its own, since a net with several pins has several of them. The verdict
# goes to a report of its own, which make check-trunk judges, so that the routed top still reaches
# its stream and sign-off when the trunk misses its layers.
set longest [ord::microns_to_dbu 3.5]
set count 0
set misses 0
set trunk_report [open $report_dir/5_3_drt_trunk.txt w]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  incr count
  set lengths {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape getDX], [$shape getDY])}]
      dict incr lengths $layer $length
      if {$layer ni {M6 M7} && $length > $longest} {
        puts $trunk_report [format "FAIL %s: %.3f um on %s from (%.3f, %.3f) to (%.3f, %.3f)" [$net getName] \
          [ord::dbu_to_microns $length] $layer [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
          [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]]
        incr misses
      }
    }
  }
  set line "trunk net [$net getName]: [join [lmap {layer length} $lengths {format "%s %.1f um" $layer [ord::dbu_to_microns $length]}] {, }]"
  puts "drt: $line"
  puts $trunk_report $line
}
if {!$count} {
  puts $trunk_report "FAIL no trunk net with the clock_trunk rule"
  incr misses
}
if {!$misses} {
  puts $trunk_report "PASS every trunk wire below M6 is a stub of at most [ord::dbu_to_microns $longest] um"
}
close $trunk_report
puts "drt: $misses trunk wires below M6 beyond the pin stubs"

# Time the routed wires, reading the extracted parasitics into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/5_3_drt.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_3_drt.spef
}
read_built_constraints
write_summary 5_3_drt [concat [list "router violations $violations"] [tree_figures]]
