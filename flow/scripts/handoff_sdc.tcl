# Constraints of one mode for hand-off
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set out $::env(OUT)

read_db $level_dir/6_final.odb
read_spef $level_dir/6_final.spef

# Resolve the port budgets against the built tree, as the final stage does, so that the written
# constraints need none of the flow's procedures
set ::clock_tree_built 1
read_constraints $flow_dir/sdc/$level.$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $out.tmp
file rename -force $out.tmp $out
puts "handoff: wrote [file tail $out]"
