# Top abstract and timing model
source [file join [file dirname [info script]] setup.tcl]

# Drop the port drivers for this session, because write_timing_model adds their delay to each
# arc. The top's constraints set them on every input without the partitions' timing_model switch.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}

# Time the final layout on its extracted wires and built tree
read_stage 6_final.odb
read_spef $level_dir/6_final.spef
set_propagated_clock [all_clocks]

# Write the abstract once, at the slow corner, with every layer that the top uses blocked
set corner $::env(CORNER)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef.tmp
  file rename -force $level_dir/$level.lef.tmp $level_dir/$level.lef
  puts "abstract: wrote $level.lef"
}

# Write the timing model at this session's corner
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib.tmp
file rename -force $level_dir/${level}_$corner.lib.tmp $level_dir/${level}_$corner.lib
puts "abstract: wrote ${level}_$corner.lib"
