# Partition abstract and timing model
source [file join [file dirname [info script]] setup.tcl]

# Leave every driver out of the constraints, because write_timing_model adds its delay to each arc
set ::timing_model 1
read_stage 4_place.odb
estimate_parasitics -placement

# Abstract with every layer that the partition uses blocked, once at the slow corner
set corner $::env(CORNER)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef.tmp
  file rename -force $level_dir/$level.lef.tmp $level_dir/$level.lef
  puts "abstract: wrote $level.lef"
}

# Timing model at this session's one corner
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib.tmp
file rename -force $level_dir/${level}_$corner.lib.tmp $level_dir/${level}_$corner.lib
puts "abstract: wrote ${level}_$corner.lib"
