# Fill and final views
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/scripts/summary.tcl
read_design 5_5_repair.odb

# Rename each net that has the name of an instance, because a SPEF reader takes the net's nodes for
# that instance's pins and a Verilog reader sees one name declared twice
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "final: net $name renamed ${name}_net"
  }
}

# Fill every gap in the rows with plain filler cells of each threshold voltage, since the filler
# placer matches a gap's implant to its neighbours. Decap cells are left out, because placed after
# routing they can break spacing to the wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
write_stage 6_final.odb

# Write the views for the stream and for hand-off
write_def $level_dir/6_final.def.tmp
file rename -force $level_dir/6_final.def.tmp $level_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $level_dir/6_final.v

# Count the markers that the last route left
if {![file exists $report_dir/5_5_repair_drc.rpt]} {
  error "final: the route repair left no marker report"
}
set channel [open $report_dir/5_5_repair_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel

# Time the final layout on extracted parasitics at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/6_final.spef
}
read_built_constraints
write_summary 6_final [list "router violations $markers"]
