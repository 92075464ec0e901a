# Netlist and estimated parasitics of a stage
set database $::env(DATABASE)
set out $::env(OUT)
if {![file exists $database]} {
  puts "stage_views: FAIL: no database $database"
  exit 1
}
read_db $database
file mkdir [file dirname $out]
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Estimate wires from the global route where the stage has one, else from placement
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set source [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]
estimate_parasitics $source -spef_file $out.spef.tmp
file rename -force $out.spef.tmp $out.spef

# Leave out the cells that have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out.v.tmp
file rename -force $out.v.tmp $out.v
puts "stage_views: $database written as $out.v and $out.spef ($source)"
