# Flop that does not shift
source [file join [file dirname [info script]] .. .. scan trace.tcl]
read_design_view
set block [ord::get_db_block]

# Tie the scan enable of the middle flop of the first chain low
set chain [trace_chain $block {scan_in[0]} {}]
set flops [dict get $chain flops]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] selftest_enable_tie]
set net [odb::dbNet_create $block selftest_enable_low]
[$tie findITerm L] connect $net
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $net
if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(BAD_NETLIST)
} else {
  write_db $::env(BAD_DATABASE)
}
puts "scan_shift: SE of [$flop getName] tied low, flop [expr {[llength $flops] / 2 + 1}] of [llength $flops] on scan_in\[0\]"
