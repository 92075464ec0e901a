# Top outline, partitions and pins

# Partition sizes from their abstracts
set db [ord::get_db]
set lane_master [$db findMaster cda_lane]
set conditioner_master [$db findMaster cda_conditioner]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set conditioner_width [ord::dbu_to_microns [$conditioner_master getWidth]]
set conditioner_height [ord::dbu_to_microns [$conditioner_master getHeight]]
if {abs($conditioner_height - (2 * $lane_height + $channel_height)) > 0.001} {
  error "floorplan: the conditioner is $conditioner_height um tall, but two lanes and their channel take [expr {2 * $lane_height + $channel_height}]"
}

# Put a partition edge on the M4 and M5 track grid, so that its pins land on the top's tracks.
# A mirrored partition counts from its far edge, and a position only moves outward.
proc on_track {position size mirrored} {
  set pitch 0.048
  set residue 0.0
  if {$mirrored} {
    set residue [expr {2 * 0.012 - $size}]
    set residue [expr {$residue - floor($residue / $pitch) * $pitch}]
  }
  return [expr {$residue + ceil(($position - $residue) / $pitch - 1e-6) * $pitch}]
}

# Lanes at the corners, the conditioner column between them, channels and a south strip for the top's logic
set west_x [on_track $margin_x $lane_width 0]
set middle_x [on_track [expr {$west_x + $lane_width + $channel_width}] $conditioner_width 0]
set east_x [on_track [expr {$middle_x + $conditioner_width + $channel_width}] $lane_width 1]
set south_y [on_track [expr {$margin_y + $strip_height}] $lane_height 0]
set north_y [on_track [expr {$south_y + $lane_height + $channel_height}] $lane_height 1]
set width [snap_up [expr {$east_x + $lane_width - $margin_x}] $site_width]
set height [snap_up [expr {max($north_y + $lane_height, $south_y + $conditioner_height) - $margin_y}] $row_height]
puts [format "outline: top core %.3f x %.3f um (%.2f to 1), lanes %.3f x %.3f um, conditioner %.3f x %.3f um" \
  $width $height [expr {$width / $height}] $lane_width $lane_height $conditioner_width $conditioner_height]
puts [format "outline: channels %.3f and %.3f um, lane-row channel %.3f um, south strip %.3f um" \
  [expr {$middle_x - $west_x - $lane_width}] [expr {$east_x - $middle_x - $conditioner_width}] \
  [expr {$north_y - $south_y - $lane_height}] [expr {$south_y - $margin_y}]]
init_outline $width $height

# Place the partitions, each lane's east edge facing the conditioner and its north edge facing the lane-row channel
foreach {name x y orientation} [list \
  u_lane0 $west_x $south_y R0 \
  u_lane1 $east_x $south_y MY \
  u_lane2 $west_x $north_y MX \
  u_lane3 $east_x $north_y R180 \
  u_conditioner $middle_x $south_y R0] {
  if {[$block findInst $name] eq "NULL"} {
    error "floorplan: no partition instance $name"
  }
  place_macro -macro_name $name -location "$x $y" -orientation $orientation -exact
  puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orientation]
}
set halo 1.0

set width [expr {$width + 2 * $margin_x}]
set height [expr {$height + 2 * $margin_y}]

# South edge in the hub's order, clock on the vertical centre line
set centre [expr {$width / 2}]
set results [port_names {result_ready result_valid result_data* rst_n}]
set samples [port_names {sample_valid sample_ready sample_data*}]
place_edge_pins $results south M7 2.0 [expr {$centre - 1.0}]
place_edge_pins clk south M7 [expr {$centre - 0.04}] [expr {$centre + 0.04}]
place_edge_pins $samples south M7 [expr {$centre + 1.0}] [expr {$width - 2.0}]

# Register port and scan on the west edge, around the lane-row channel, above the lanes' own layers
set channel_y [expr {$south_y + $lane_height + $channel_height / 2}]
set west_pins [port_names {
  scan_out* scan_in* scan_enable
  reg_rdata* reg_ack reg_wdata* reg_addr* reg_write reg_req reg_rst_n reg_clk
}]
place_edge_pins $west_pins west M6 [expr {$channel_y - 40.0}] [expr {$channel_y + 40.0}]
