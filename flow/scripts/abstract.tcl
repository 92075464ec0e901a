# Partition abstract and timing model
source [file join [file dirname [info script]] setup.tcl]

# Leave every driver out of the constraints, because write_timing_model adds its delay to each arc
set ::timing_model 1
set stage $::env(ABSTRACT_STAGE)
read_stage $stage.odb

# Time a routed partition on its extracted wires and its built tree, a placed one on estimates
if {$stage in {4_place 4_1_gpl}} {
  estimate_parasitics -placement
} elseif {[file exists $level_dir/$stage.spef]} {
  read_spef $level_dir/$stage.spef
  set_propagated_clock [all_clocks]
} else {
  error "abstract: $stage.odb has no $stage.spef beside it"
}

# Abstract with every layer that the partition uses blocked, once at the slow corner
set corner $::env(CORNER)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef.whole
  # Split the M5 supply pins at the top's M8 pair pitch, 6.291 um, which pdn_top.tcl derives from the
  # partitions' mid-rows and prints, and where it checks every boundary against its straps
  source $flow_dir/scripts/segment_supply_pins.tcl
  set m8_pair_pitch 6.291
  set supply_segment_phases {VSS 0.0 VDD 0.0}
  segment_supply_pins $level_dir/$level.lef.whole $level_dir/$level.lef.tmp $m8_pair_pitch $supply_segment_phases
  file rename -force $level_dir/$level.lef.tmp $level_dir/$level.lef
  puts "abstract: wrote $level.lef"
}

# Timing model at this session's one corner
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib.tmp
file rename -force $level_dir/${level}_$corner.lib.tmp $level_dir/${level}_$corner.lib
puts "abstract: wrote ${level}_$corner.lib"
