# Global placement
source [file join [file dirname [info script]] setup.tcl]
read_stage 3_pdn.odb
set_dont_use $::env(DONT_USE_CELLS)

# Buffer the ports so that each pin drives one short net
buffer_ports

# Place for timing. The lane spreads its cells at a target density of 0.56, just above its 53%
# utilization: at 0.65 the placer packed the logic over the east end of the macro row to 90% and
# more of a 2.85 um bin (34 bins over 100% after global route), whose guides the detailed route of
# r40 could not clear (162 violations at iteration 19). At 0.56 the global route of r41 has 15 such
# bins, a lower peak of guide demand there, and better slack at both corners
# (runs/r41_lane_density.rst). The conditioner keeps 0.65, at which it routes clean.
set density [expr {$level eq "cda_lane" ? 0.56 : 0.65}]
global_placement -timing_driven -routability_driven -density $density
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
