# Clock tree and timing repair
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/scripts/summary.tcl
read_design 4_place.odb
read_constraints $flow_dir/sdc/$level.func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Give each register file a tie cell of its own for its write mask. Synthesis leaves one tie cell
# for every constant in the level, and its net would cross the macro row, which has no horizontal
# track, and carry hundreds of pins.
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set mask_pins {}
  foreach iterm [$inst getITerms] {
    if {[string match wmask_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend mask_pins $iterm
    }
  }
  if {![llength $mask_pins]} {
    continue
  }
  set tie [odb::dbInst_create $block $tie_master mask_tie_$index]
  set net [odb::dbNet_create $block mask_tie_$index]
  [$tie findITerm H] connect $net
  foreach iterm $mask_pins {
    $iterm disconnect
    $iterm connect $net
  }
  set box [$inst getBBox]
  $tie setLocation [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMax] + 3 * $dbu}]
  $tie setPlacementStatus PLACED
  incr index
}
puts "cts: $index register files given their own write-mask tie"

# Buffer the scan enable. Case analysis holds it constant in function mode, so neither buffer_ports
# nor the placement's repair touched its net of some 7,800 pins.
estimate_parasitics -placement
set scan_enable [get_ports scan_enable]
unset_case_analysis $scan_enable
set scan_term [$block findBTerm scan_enable]
set port_box [$scan_term getBBox]
set core [$block getCoreArea]
set x [expr {min(max([$port_box xCenter], [$core xMin] + $dbu), [$core xMax] - $dbu)}]
set y [expr {min(max([$port_box yCenter], [$core yMin] + $dbu), [$core yMax] - $dbu)}]
insert_buffer -net [get_nets [[$scan_term getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_L \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name scan_enable_input
repair_design
set_case_analysis 0 $scan_enable
detailed_placement

# Clone the conditioner's clock gates whose registers spread over more than 80 um, and hold each
# clone at its registers' median while the tree is built (FIRM, since the builder moves every free
# gate to its registers' box centre). Gate 0 of slot 2, whose 48 sample registers run 118 um up the
# column from its gate, arrived 40 ps after any other branch in r31 and set the flop skew across
# the levels (137.3 ps against 100 in flat timing, r32). With six gates cloned, the tree stage's
# estimate put the conditioner's gated registers within 256 to 332 ps at the slow corner, against
# 227 to 352 ps (trial on the r31 placement). Holding the original gates as well undid most of the
# gain (latest clock pin 347.7 against 351.9 ps). The lane's gates each clock 180 to 570 registers
# over the whole lane (150 to 195 um), and its registers span 52 ps in flat timing.
set held_gates {}
if {$level eq "cda_conditioner"} {
  source $flow_dir/scripts/clock_gates.tcl
  puts "cts: [clone_spread_clock_gates $block 80.0] clock gates cloned"
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *_clone [$inst getName]]} {
      lassign [hold_at_median $inst] centre_x centre_y median_x median_y
      lappend held_gates $inst
      puts [format "cts: clock gate %s held at its registers' median (%.1f, %.1f) um" \
        [$inst getName] $median_x $median_y]
    }
  }
  detailed_placement
  foreach inst $held_gates {
    $inst setPlacementStatus FIRM
  }
}

# Build the tree, with clock wires estimated on M5. The leaves keep a 60 ps slew at the slow corner
# and clusters of at most 40 um, as at the top: with the defaults, one lane leaf and 23
# conditioner leaves read 64 to 67 ps at the typical corner against 60 (r27).
set_wire_rc -clock -layer M5
configure_cts_characterization -max_slew 60
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 40 -repair_clock_nets
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}

# Split clock nets that span more than 45 um. Leaf nets of gated branches stretched up to 66 um
# along the conditioner's column and reached 123 ps of slew at the typical corner (r13).
source $flow_dir/scripts/clock_split.tcl
for {set pass 0} {$pass < 3} {incr pass} {
  puts "cts: split [split_clock_leaves 45.0] clock nets longer than 45 um"
}
# Then split the clock nets whose estimated slew still reads over 40 ps at the slow corner. The span
# alone left 41 lane and 36 conditioner clock pins at 61 to 73 ps at the typical corner after
# detailed route (r29): leaves of 13 to 30 flops over 20 to 40 um, wire-bound, since a BUFx24 in place
# of the lane's worst BUFx8 still read 61.6 ps, and fed by upper nets of the tree at up to 109 ps.
# The lane's target is 35 ps: its routed leaves read at the typical corner as slow as their global
# routes at the slow corner (70.2 against 71.4 ps in r29), where the conditioner's read 22% faster.
set_propagated_clock [all_clocks]
set slew_target [expr {$level eq "cda_lane" ? 35.0 : 40.0}]
puts "cts: split [split_slow_clock_nets $slew_target 4] clock nets over $slew_target ps in all"

# Legalize, then read the constraints again against the built tree
detailed_placement
estimate_parasitics -placement
read_built_constraints

# Delay the clock pins of the lane's input-path ends that the tree clocks early. slot_valid feeds
# the enable of the input stage's clock gate and the slot_ready register straight from its port,
# and with the estimate-driven split they were clocked 150 and 67 ps before the mean arrival, so
# the gate's enable missed setup by 45.5 ps and slot_ready by 28.0 ps at global route (r31). Three
# buffers on each clock pin took the tree stage's setup from -32.5 to +3.5 ps (trial, r31). The
# conditioner's input paths met the tree stage with 12.7 ps or more in r31.
if {$level eq "cda_lane"} {
  source $flow_dir/scripts/port_skew.tcl
  puts "cts: [delay_early_port_endpoints 25.0 3 BUFx12f_ASAP7_75t_L] port-path clock pins delayed"
  detailed_placement
  estimate_parasitics -placement
  read_built_constraints
}
write_summary 5_cts_tree

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_summary 5_cts
write_stage 5_cts.odb
