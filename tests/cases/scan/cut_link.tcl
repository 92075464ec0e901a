# Chain with one link cut
source [file join [file dirname [info script]] .. .. scan trace.tcl]
read_design_view
set block [ord::get_db_block]

# Open the scan input of the middle flop of the second chain
set chain [trace_chain $block {scan_in[1]} {}]
set flops [dict get $chain flops]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
[$flop findITerm SI] disconnect
if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(BAD_NETLIST)
} else {
  write_db $::env(BAD_DATABASE)
}
puts "scan_shift: SI of [$flop getName] left open, flop [expr {[llength $flops] / 2 + 1}] of [llength $flops] on scan_in\[1\]"
