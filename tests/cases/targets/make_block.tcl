# Small generated databases for the target checks
set case $::env(CASE)
set out_dir $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

# Utilization, hold-buffer area share and SLVT share of the cell count, in percent, and the names
# given to the hold buffers in turn
set blocks {
  block_good {53 5 10 {hold eco_hold_buffer_}}
  utilization_high {60 5 10 hold}
  utilization_low {45 5 10 hold}
  hold_buffers_high {53 12 10 hold}
  hold_buffers_eco {53 12 10 eco_hold_buffer_}
  buffer_name_unknown {53 5 10 eco_delay_}
  slvt_high {53 5 40 hold}
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Place a cell on the next free sites of the rows, west to east and south to north
set cursor {0 0}
proc place_in_rows {inst} {
  global rows cursor keepout
  set width [[$inst getMaster] getWidth]
  lassign $cursor row_index x
  while {$row_index < [llength $rows]} {
    set row [lindex $rows $row_index]
    set box [$row getBBox]
    if {$x < [$box xMin]} {
      set x [$box xMin]
    }
    if {[$box yMin] < [lindex $keepout 3] && $x < [lindex $keepout 2]} {
      set x [lindex $keepout 2]
    }
    if {$x + $width <= [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus PLACED
      set cursor [list $row_index [expr {$x + $width}]]
      return
    }
    incr row_index
    set x 0
  }
  error "make_block: the rows are full"
}

if {[dict exists $blocks $case]} {
  lassign [dict get $blocks $case] utilization hold_share slvt_share hold_names

  # Write a level that holds one register file
  set netlist $out_dir/$case.v
  set channel [open $netlist w]
  puts $channel "module cda_block ();\n  fakeregfile_128x64 u_bank ();\nendmodule"
  close $channel
  read_verilog $netlist
  link_design cda_block
  initialize_floorplan -die_area "0 0 30.672 41.04" -core_area "0.216 0.27 30.456 40.77" -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set bank [$block findInst u_bank]
  $bank setLocation [$core xMin] [$core yMin]
  $bank setPlacementStatus FIRM
  set bank_box [$bank getBBox]
  set keepout [list [$bank_box xMin] [$bank_box yMin] [expr {[$bank_box xMax] + 2 * $dbu}] [$bank_box yMax]]

  # Cut the rows around the register file and its halo, as the floorplan does
  cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 5
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]

  # Fill the free core to the utilization, with the hold buffers and SLVT cells among them. The
  # other cells carry the names that synthesis gives.
  set db [ord::get_db]
  set plain [$db findMaster BUFx2_ASAP7_75t_L]
  set fast [$db findMaster BUFx2_ASAP7_75t_SL]
  set hold [$db findMaster BUFx2_ASAP7_75t_R]
  set cell_area [expr {double([$plain getWidth]) * [$plain getHeight] / $dbu / $dbu}]
  set row_area 0.0
  foreach row $rows {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set count [expr {int(round($utilization / 100.0 * $row_area / $cell_area))}]
  set hold_count [expr {int(round($hold_share / 100.0 * $count))}]
  set fast_count [expr {int(round($slvt_share / 100.0 * $count))}]
  for {set index 0} {$index < $count} {incr index} {
    if {$index < $hold_count} {
      set prefix [lindex $hold_names [expr {$index % [llength $hold_names]}]]
      set inst [odb::dbInst_create $block $hold $prefix$index]
    } elseif {$index < $hold_count + $fast_count} {
      set inst [odb::dbInst_create $block $fast _${index}_]
    } else {
      set inst [odb::dbInst_create $block $plain _${index}_]
    }
    place_in_rows $inst
  }
  write_db $out_dir/$case.odb
  puts "make_block: $case.odb, $count cells at $utilization% of the rows, $hold_count hold buffers named\
    [join [lmap prefix $hold_names {string cat $prefix <N>}] { and }], $fast_count SLVT"
  exit 0
}

# Taps: five stand-in partitions (table RAMs) clocked from one root, the last one behind a longer chain
if {$case ni {taps_good taps_late}} {
  error "make_block: no case $case"
}
set extra [expr {$case eq "taps_late" ? 6 : 0}]
set names {u_lane0 u_lane1 u_lane2 u_lane3 u_conditioner}
set lines [list "module cda_top (clk);" "  input clk;" "  wire clk_root;"]
lappend lines "  BUFx4_ASAP7_75t_L u_root (.A(clk), .Y(clk_root));"
foreach name $names {
  set net clk_root
  if {$name eq "u_conditioner"} {
    for {set index 0} {$index < $extra} {incr index} {
      lappend lines "  wire clk_delay$index;"
      lappend lines "  BUFx2_ASAP7_75t_L u_delay$index (.A($net), .Y(clk_delay$index));"
      set net clk_delay$index
    }
  }
  lappend lines "  wire ${name}_clk;"
  lappend lines "  BUFx4_ASAP7_75t_L ${name}_tap (.A($net), .Y(${name}_clk));"
  lappend lines "  fakeram_256x64 $name (.clk(${name}_clk));"
}
lappend lines "endmodule"
set netlist $out_dir/$case.v
set channel [open $netlist w]
puts $channel [join $lines "\n"]
close $channel
read_verilog $netlist
link_design cda_top
initialize_floorplan -die_area "0 0 120.096 60.48" -core_area "0.216 0.27 119.88 60.21" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set x [$core xMin]
foreach name $names {
  set inst [$block findInst $name]
  $inst setLocation $x [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $dbu}]
}

# Put each tap just below its partition and the root among them, the delay chain in the lowest rows
set keepout {0 0 0 0}
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set tap_row [lindex $rows 60]
foreach name [concat $names u_root] {
  if {$name eq "u_root"} {
    set inst [$block findInst u_root]
    set x [expr {[[[$block findInst u_lane2] getBBox] xMax] + 2 * $dbu}]
  } else {
    set inst [$block findInst ${name}_tap]
    set x [[[$block findInst $name] getBBox] xMin]
  }
  $inst setOrient [$tap_row getOrient]
  $inst setLocation $x [[$tap_row getBBox] yMin]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    place_in_rows $inst
  }
}
write_db $out_dir/$case.odb
set channel [open $out_dir/$case.sdc w]
puts $channel "create_clock -name clk -period 941 \[get_ports clk\]"
close $channel
puts "make_block: $case.odb, five stand-in partitions, [expr {$extra ? "the conditioner's tap $extra buffers later" : "taps balanced"}]"
