# Power grid
source [file join [file dirname [info script]] setup.tcl]
read_stage 2_floorplan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level ne "cda_top"} {
  # Rails on M1 and M2, straps on M5 that are also the supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # Join the macros' M4 rails to the straps
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
    -halo {2 2 2 2}
  add_pdn_connect -grid macros -layers {M4 M5}
} else {
  source $flow_dir/scripts/pdn_top.tcl
}
pdngen

# Stop on any instance that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "pdn: grid built and every instance reaches both supplies"

write_stage 3_pdn.odb
