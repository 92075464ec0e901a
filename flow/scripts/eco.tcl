# Timing ECO on the routed database
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/scripts/summary.tcl
read_design 5_3_drt.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_3_drt.spef
}
read_built_constraints
write_summary 5_4_eco_before

# Record each signal net's pins, with their cells and places, and each cell's master
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Buffer each output port that a logic cell drives directly. Scan stitching joins the last flop of
# each chain to its port after the placement's port buffers were added.
global_route -start_incremental
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set index 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} {
    continue
  }
  set net [$term getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || [string match BUF* [$driver getName]]} {
    continue
  }
  set box [$term getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
  puts "eco: buffered output [$term getName], driven by [$driver getName]"
  incr index
}

# Repair slew and capacitance, then setup and hold, on the extracted wires with small margins
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5

# Legalize only the new and resized cells, holding the others where the router left them
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved, and route those nets again
set after [net_signatures $block]
set rerouted 0
foreach net_name [dict keys $after] {
  if {[dict exists $before $net_name] && [dict get $before $net_name] eq [dict get $after $net_name]} {
    continue
  }
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# Route on a pinned eight threads. The router can stop on a pin with no access point on a net that
# the ECO left alone (DRT-1231), so that net loses its wires too and the route is run again.
set_thread_count 8
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/5_4_eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr attempts
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$attempts > 4 || ![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: pin $pin had no access point, so net [$net getName] is routed again"
  }
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations after detailed route"
check_placement -verbose
write_stage 5_4_eco.odb

# Time the routed ECO on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_4_eco.spef
}
read_built_constraints
write_summary 5_4_eco [list "router violations $violations" "rerouted nets $rerouted"]
