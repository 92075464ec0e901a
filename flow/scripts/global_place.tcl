# Global placement
source [file join [file dirname [info script]] setup.tcl]
read_stage 3_pdn.odb
set_dont_use $::env(DONT_USE_CELLS)

# Buffer the ports so that each pin drives one short net
buffer_ports

# Place for timing
global_placement -timing_driven -routability_driven -density 0.65
estimate_parasitics -placement

# Stitch the scan chains by location
source $flow_dir/scripts/scan_stitch.tcl

# Buffer each output port that a logic cell drives. Stitching joins the last flop of a chain to its
# scan_out port after buffer_ports has run.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set index 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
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
    -buffer_name scan_port_buffer_$index -net_name scan_port_net_$index
  puts "gpl: buffered output [$term getName], driven by [$driver getName]"
  incr index
}

# Stop on constraints that leave endpoints or registers untimed
utl::teeStringBegin
set clean [check_setup -verbose]
set log [utl::teeStringEnd]
if {!$clean || [string trim $log] ne ""} {
  error "gpl: check_setup found problems in the constraints"
}
puts "gpl: check_setup is clean"

report_worst_slack -max
report_tns
write_stage 4_1_gpl.odb
