# Two-corner session setup

# The stages after placement time the slow and fast corners in one session. Every library must
# then name its corner, so setup.tcl is given none, and the cell libraries are read ahead of the
# macros because the first library read sets the units (ps and fF).
define_corners slow fast
source [file join [file dirname [info script]] setup.tcl]
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Read a database with its wire models and layers, leaving the constraints to the stage
proc read_design {name} {
  read_db $::level_dir/$name
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-$::top_routing_layer -clock M4-$::top_routing_layer
}

# Read the function-mode constraints once the tree is built, so that port budgets count from the
# register nearest the mean clock arrival
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::flow_dir/sdc/$::level.func.sdc
  set_propagated_clock [all_clocks]
}
