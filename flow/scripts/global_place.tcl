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
