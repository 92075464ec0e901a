# Bad lane floorplans for the floorplan check
source [file join [file dirname [info script]] .. .. .. flow scripts setup.tcl]
set bad_dir $level_dir/bad
file mkdir $bad_dir
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Flip one state macro
set ram [$block findInst [lindex [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]] 0]]
$ram setPlacementStatus PLACED
$ram setOrient MX
write_db $bad_dir/macro_flipped.odb
$ram setOrient R0
$ram setPlacementStatus FIRM
puts "make_bad: [$ram getName] flipped in macro_flipped.odb"

# Break a scan chain in its middle
set flops [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
set scan_input [$flop findITerm SI]
set net [$scan_input getNet]
$scan_input disconnect
write_db $bad_dir/chain_broken.odb
$scan_input connect $net
puts "make_bad: SI of [$flop getName] left open in chain_broken.odb"

# Move one slot pin to the west edge
set pin [lindex [[$block findBTerm slot_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
place_pin -pin_name slot_valid -layer M4 -location "0 $y" -pin_size {0.12 0.024} -force_to_die_boundary
write_db $bad_dir/pin_moved.odb
puts "make_bad: slot_valid moved to the west edge in pin_moved.odb"
