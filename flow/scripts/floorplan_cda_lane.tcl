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

# Hold the core to the outline fixed at RTL freeze, solved from the placed area at 53% utilization
# with the top die at 1.3 to 1 (runs/r40_lane_outline.rst); the floorplan check holds utilization
# to 53% +- 0.5.
set width 129.600
set height 115.290
if {$width < $row_width} {
  error "floorplan: the macro row of $row_width um does not fit the lane's core of $width um"
}
puts [format "outline: lane core %.3f x %.3f um for %.1f um2 of cells (%.1f%% of the core outside the macro row)" \
  $width $height $cell_area [expr {100 * $cell_area / ($width * $height - $row_width * $band_height)}]]
init_outline $width $height
set width [expr {$width + 2 * $margin_x}]
set height [expr {$height + 2 * $margin_y}]

# Place the state macros
set x [expr {$margin_x + $ram_gap}]
foreach ram $rams {
  place_macro -macro_name $ram -location "$x $margin_y" -orientation R0
  set x [expr {$x + $ram_width + $ram_gap}]
}

# Keep the placer off the north-east corner of the macro row, where nets from the logic east of the
# row turn north and west: soft blockages 4 um wide east of the last macro's halo, along the row,
# and north of its halo at the corner. The routes of r38 and r39 left their markers there (14 of
# r39's 15, shorts among them), where cells took 79% of the area beside the corner.
# Soft blockages keep the rows, so taps stay legal and the utilization stays that of the rows.
set corner_macro [$block findInst [lindex $rams end]]
set box [$corner_macro getBBox]
set halo_dbu [ord::microns_to_dbu $halo]
set strip [ord::microns_to_dbu 4.0]
set core [$block getCoreArea]
foreach {x0 y0 x1 y1} [list \
  [expr {[$box xMax] + $halo_dbu}] [$core yMin] [expr {[$box xMax] + $halo_dbu + $strip}] [expr {[$box yMax] + $halo_dbu}] \
  [expr {[$box xMax] - $strip}] [expr {[$box yMax] + $halo_dbu}] [expr {[$box xMax] + $halo_dbu + $strip}] \
    [expr {[$box yMax] + $halo_dbu + [ord::microns_to_dbu 2.0]}]] {
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}
puts "floorplan: soft placement blockages east and north of [lindex $rams end]'s corner"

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
