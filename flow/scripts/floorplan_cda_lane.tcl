# Lane outline, macros and pins

# Find the state macros in bank order
set rams [macros_of fakeregfile_128x64]
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]

# The macros stand in one row on the south edge, each with a keep-out gap to its west for its pins.
set halo 2.0
set ram_gap [expr {2 * $halo}]
set ram_count [llength $rams]
set row_width [expr {$ram_count * ($ram_width + $ram_gap) + $halo}]
set band_height [expr {$ram_height + $halo}]

# Estimate the conditioner column from its synthesis, since it sets the die's width with the lanes
set report [open $build_dir/cda_conditioner/reports/synth_stat.txt]
set text [read $report]
close $report
if {![regexp {Chip area for module '\\cda_conditioner': ([0-9.]+)} $text -> conditioner_area]} {
  error "floorplan: no conditioner area in its synthesis report"
}
set conditioner_flops 0
foreach {line count} [regexp -all -line -inline {^\s*([0-9]+)\s+\S+\s+DFFHQNx} $text] {
  incr conditioner_flops $count
}
regexp -line {^\s*([0-9]+)\s+\S+\s+fakeram_256x64} $text -> table_count
set db [ord::get_db]
set scan_growth [expr {[ord::dbu_to_microns [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]] * $row_height -
  [ord::dbu_to_microns [[$db findMaster DFFHQNx1_ASAP7_75t_L] getWidth]] * $row_height}]
set table [$db findMaster fakeram_256x64]
set table_keepouts [expr {$table_count * ([ord::dbu_to_microns [$table getWidth]] + $halo) *
  ([ord::dbu_to_microns [$table getHeight]] + 2 * $halo)}]
set conditioner_core [expr {($conditioner_area + $conditioner_flops * $scan_growth) / $target_utilization + $table_keepouts}]

# Shape the lane so that the die comes out at 1.3 to 1
set free_area [expr {$cell_area / $target_utilization}]
set core_area [expr {$free_area + $row_width * $band_height}]
set aspect 1.3
set low 20.0
set high 400.0
for {set step 0} {$step < 60} {incr step} {
  set height [expr {($low + $high) / 2}]
  set width [expr {$core_area / $height}]
  set column [expr {$conditioner_core / (2 * $height + $channel_height)}]
  set ratio [expr {(2 * $width + 2 * $channel_width + $column) / ($strip_height + 2 * $height + $channel_height)}]
  if {$ratio > $aspect} {
    set low $height
  } else {
    set high $height
  }
}
set width [snap_up [expr {max($width, $row_width)}] $site_width]
set height [snap_up [expr {$core_area / $width}] $row_height]
puts [format "outline: lane core %.3f x %.3f um from %.1f um2 of cells and a macro row of %.1f x %.1f um" \
  $width $height $cell_area $row_width $band_height]
puts [format "outline: conditioner column estimated at %.1f um2 from its synthesis" $conditioner_core]
init_outline $width $height
set width [expr {$width + 2 * $margin_x}]
set height [expr {$height + 2 * $margin_y}]

# Place the state macros
set x [expr {$margin_x + $ram_gap}]
foreach ram $rams {
  place_macro -macro_name $ram -location "$x $margin_y" -orientation R0
  set x [expr {$x + $ram_width + $ram_gap}]
}

# Clock at the middle of the north edge
place_edge_pins clk north M5 [expr {$width / 2 - 0.5}] [expr {$width / 2 + 0.5}]

# Data, configuration and scan pins on the east edge above the macro row, south to north,
# with the slot from the conditioner at the north end
set east_pins [port_names {
  fit_data* fit_valid fit_ready
  scan_out* scan_in* scan_enable rst_n
  cfg_rdata* cfg_ack cfg_wdata* cfg_addr* cfg_write cfg_req
  slot_noweight slot_var* slot_logval* slot_time* slot_index* slot_contact* slot_ready slot_valid
}]
place_edge_pins $east_pins east M4 [expr {$margin_y + $band_height + 1.0}] [expr {$height - 1.0}]
