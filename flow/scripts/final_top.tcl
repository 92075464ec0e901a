# Top fill and final views
source [file join [file dirname [info script]] corners_top.tcl]
source $flow_dir/scripts/summary.tcl
source $flow_dir/scripts/tree_top.tcl
read_design 5_4_eco.odb

# Rename each net that has the name of an instance, because a SPEF reader takes the net's nodes for
# that instance's pins and drops its parasitics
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

# Tie every cell's supply pins. global_connect leaves do-not-touch instances alone, and the
# trunk's buffers are do-not-touch since the tree stage, so their supply pins were on no net (r29
# sign-off: 28 pins). Lift the mark for the call, put it back, and stop on any pin still loose.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $loose]} {
  error "final: [llength $loose] supply pins on no net: [lrange $loose 0 4]"
}
puts "final: every supply pin on its net ([llength $held] do-not-touch instances connected too)"
write_stage 6_final.odb

# Write the views for the stream and for hand-off
write_def $level_dir/6_final.def.tmp
file rename -force $level_dir/6_final.def.tmp $level_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $level_dir/6_final.v

# Count the markers that the detailed route left
if {![file exists $report_dir/5_4_eco_drc.rpt]} {
  error "final: the routed ECO left no marker report"
}
set channel [open $report_dir/5_4_eco_drc.rpt]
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
write_summary 6_final [concat [list "router violations $markers"] [tree_figures]]
