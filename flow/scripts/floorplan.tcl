# Floorplan
source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_verilog $level_dir/1_synth.v
link_design $level

# Swap flops for scan flops
source $flow_dir/scripts/scan_replace.tcl

# Measure the cell area of the netlist
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
}
puts [format "floorplan: %d cells, %.1f um2 with scan flops" $cell_count $cell_area]

# Snap a length up to a grid step
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Track positions of a pin layer within a span, clear of the partition's supply straps
proc pin_tracks {layer low high} {
  set pitch [dict get {M4 0.048 M5 0.048 M6 0.064 M7 0.064} $layer]
  set offset [dict get {M4 0.012 M5 0.012 M6 0.016 M7 0.016} $layer]
  set pair [expr {2 * $::strap_width + $::strap_spacing}]
  set tracks {}
  for {set k [expr {int(ceil(($low - $offset) / $pitch))}]} {$offset + $k * $pitch <= $high} {incr k} {
    set position [expr {$offset + $k * $pitch}]
    if {$layer eq "M5" && $::level ne "cda_top"} {
      set phase [expr {fmod($position - $::strap_offset + $::strap_width / 2 + 10 * $::strap_pitch, $::strap_pitch)}]
      if {$phase > -0.1 && $phase < $pair + 0.1 || $phase > $::strap_pitch - 0.1} {
        continue
      }
    }
    lappend tracks $position
  }
  return $tracks
}

# Port names for a list of patterns, each pattern in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lmap port [get_ports $pattern] {get_full_name $port}]
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread pins evenly over the free tracks of one edge span, west to east or south to north
proc place_edge_pins {names edge layer low high} {
  set tracks [pin_tracks $layer $low $high]
  set count [llength $names]
  if {[llength $tracks] < $count} {
    error "floorplan: $count pins do not fit $layer tracks from $low to $high on the $edge edge"
  }
  set die [ord::get_die_area]
  set thickness [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
  set step [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set position [lindex $tracks [expr {int(round($index * $step))}]]
    switch $edge {
      north {place_pin -pin_name $name -layer $layer -location "$position [lindex $die 3]" -pin_size "$thickness 0.12" -force_to_die_boundary}
      south {place_pin -pin_name $name -layer $layer -location "$position [lindex $die 1]" -pin_size "$thickness 0.12" -force_to_die_boundary}
      east  {place_pin -pin_name $name -layer $layer -location "[lindex $die 2] $position" -pin_size "0.12 $thickness" -force_to_die_boundary}
      west  {place_pin -pin_name $name -layer $layer -location "[lindex $die 0] $position" -pin_size "0.12 $thickness" -force_to_die_boundary}
    }
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um, %.3f um apart" $count $edge $low $high \
    [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]]
}

# Find the instances of a macro by master name, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "floorplan: no instance of $master_name"
  }
  return [lsort -dictionary $found]
}

# Create the die around a core, with a margin that keeps the outer rails and their vias inside the die
proc init_outline {core_width core_height} {
  set die_width [expr {$core_width + 2 * $::margin_x}]
  set die_height [expr {$core_height + 2 * $::margin_y}]
  initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$::margin_x $::margin_y [expr {$::margin_x + $core_width}] [expr {$::margin_y + $core_height}]" \
    -site asap7sc7p5t
  source $::platform/openRoad/make_tracks.tcl
}

# Top channels, on the row and site grid
set site_width 0.054
set row_height 0.27
set channel_width [expr {floor(10.0 / $site_width) * $site_width}]
set channel_height [expr {floor(10.0 / $row_height) * $row_height}]
set strip_height [expr {floor(12.0 / $row_height) * $row_height}]
set margin_x [expr {4 * $site_width}]
set margin_y $row_height

# Derive the outline, then place macros and pins
source $flow_dir/scripts/floorplan_$level.tcl

# Stop on a macro that is unplaced, outside the core or over another
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro [$inst getName] is unplaced or outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: macro [$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
  lappend placed_macros $inst
}
puts "floorplan: [llength $placed_macros] macros placed inside the core without overlap"

# Add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width 5

# Report the utilization of the rows that remain
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set utilization [expr {$cell_area / $row_area}]
set figures [open $report_dir/floorplan.txt w]
foreach line [list \
  [format "outline %.3f x %.3f um" [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]] \
  [format "cell area %.1f um2 (%d cells with scan flops)" $cell_area $cell_count] \
  [format "row area %.1f um2" $row_area] \
  [format "utilization %.1f%%" [expr {100 * $utilization}]]] {
  puts "floorplan: $line"
  puts $figures $line
}
close $figures

write_stage 2_floorplan.odb
