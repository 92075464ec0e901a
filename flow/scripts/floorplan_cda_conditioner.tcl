# Conditioner outline, macros and pins

# The column spans both lane rows and the channel between them
set lane_figures [open $build_dir/cda_lane/reports/floorplan.txt]
regexp {outline ([0-9.]+) x ([0-9.]+) um} [read $lane_figures] -> lane_width lane_height
close $lane_figures
set height [expr {2 * $lane_height + $channel_height - 2 * $margin_y}]

# Find the tables and their slots
set tables [macros_of fakeram_256x64]
set table_master [[$block findInst [lindex $tables 0]] getMaster]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set halo 2.0

# Hold the die to the specification's die-area goal (12,147 um2 with the margins): the widest core
# on the site grid that the goal allows beside the column's height, which the lanes set
# (runs/r40_lane_outline.rst). The netlist is that of the RTL freeze.
set keepout_area [expr {[llength $tables] * ($table_width + $halo) * ($table_height + 2 * $halo)}]
set width 49.788
set least_width [expr {2 * ($table_width + $halo) + 5.0}]
if {$width < $least_width} {
  error "floorplan: a column of $width um leaves too little room between the tables"
}
puts [format "outline: conditioner core %.3f x %.3f um from %.1f um2 of cells and %.1f um2 of macros and keep-outs" \
  $width $height $cell_area $keepout_area]
init_outline $width $height

# Place each slot's table on its lane's side, pins facing inward
foreach table $tables {
  regexp {\[([0-9]+)} $table -> slot
  if {$slot % 2 == 0} {
    set x $margin_x
    set orientation MY
  } else {
    set x [expr {$margin_x + $width - $table_width}]
    set orientation R0
  }
  set quarter [expr {$slot < 2 ? 0.25 : 0.75}]
  set y [expr {$margin_y + floor(($quarter * $height - $table_height / 2) / $row_height) * $row_height}]
  place_macro -macro_name $table -location "$x $y" -orientation $orientation
  puts [format "floorplan: slot %d table at %.2f %.2f %s" $slot $x $y $orientation]
}

# Thin out the placement between each pair of tables. The channel carries the column's vertical
# traffic past the tables, and global route overflowed at the mouth of the lower one with cells
# placed at full density there (r27).
set dbu [$block getDefUnits]
foreach quarter {0.25 0.75} {
  set y [expr {$margin_y + floor(($quarter * $height - $table_height / 2) / $row_height) * $row_height}]
  set x0 [expr {$margin_x + $table_width + $halo}]
  set x1 [expr {$margin_x + $width - $table_width - $halo}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($y + $table_height) * $dbu)}]]
  $blockage setSoft
  $blockage setMaxDensity 40.0
  puts [format "floorplan: channel between tables from %.2f to %.2f um held to 40%% density" $y [expr {$y + $table_height}]]
}

set width [expr {$width + 2 * $margin_x}]
set height [expr {$height + 2 * $margin_y}]

# Slot outputs in the middle of the side edges, in each lane's pin order, clock at mid-height of the west edge
set middle [expr {$height / 2}]
set low [expr {0.25 * $height + $table_height / 2 + $halo + 1.0}]
set high [expr {0.75 * $height - $table_height / 2 - $halo - 1.0}]
foreach slot {0 1 2 3} {
  set names [port_names [list slot${slot}_noweight slot${slot}_var* slot${slot}_logval* slot${slot}_time* \
    slot${slot}_index* slot${slot}_contact* slot${slot}_ready slot${slot}_valid]]
  set edge [expr {$slot % 2 == 0 ? "west" : "east"}]
  if {$slot < 2} {
    place_edge_pins $names $edge M4 $low [expr {$middle - 0.5}]
  } else {
    place_edge_pins [lreverse $names] $edge M4 [expr {$middle + 0.5}] $high
  }
}
place_edge_pins clk west M4 [expr {$middle - 0.2}] [expr {$middle + 0.2}]

# Configuration, reset and scan on the west edge below the lower table, toward the lanes' own
set west_pins [port_names {cfg_rdata* cfg_ack cfg_wdata* cfg_addr* cfg_write cfg_req rst_n scan_enable scan_in* scan_out*}]
place_edge_pins $west_pins west M4 1.0 [expr {0.25 * $height - $table_height / 2 - $halo - 1.0}]

# Samples on the south edge, facing the top's sample buffer
place_edge_pins [port_names {sample_ready sample_valid sample_data*}] south M5 1.0 [expr {$width - 1.0}]
