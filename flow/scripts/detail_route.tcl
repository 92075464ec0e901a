# Detailed route
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/scripts/summary.tcl
read_design 5_2_grt.odb
if {![grt::have_routes]} {
  error "drt: 5_2_grt.odb holds no global route"
}

# Route on the layers that read_design set, on a pinned eight threads so that runs repeat. The
# router stops after 30 iterations, and the nets of what is left are routed again below: the
# lane's r31 route held 4 violations from its 12th iteration to its 46th, whose last tiles
# iterations took over half an hour each (2 h 45 min in all, stopped), while the conditioner's
# route ends clean after 15.
set_thread_count 8
detailed_route -output_drc $report_dir/5_3_drt_drc.rpt -verbose 1 -droute_end_iter 30
set violations [drt::detailed_route_num_drvs]
puts "drt: $violations violations after detailed route"

# Route again the nets of any violation left, from their global route. The router's last
# iterations left one M4 wire inside a register file's obstruction (r13), which a fresh route of
# that net alone avoids. No cell moves, so every pin keeps its access points.
set block [ord::get_db_block]
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set channel [open $report_dir/5_3_drt_drc.rpt]
  set text [read $channel]
  close $channel
  file copy -force $report_dir/5_3_drt_drc.rpt $report_dir/5_3_drt_drc_round$round.rpt
  set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
  set cleared 0
  foreach entry $names {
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
  puts "drt: round $round routes $cleared nets of the violations again"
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
