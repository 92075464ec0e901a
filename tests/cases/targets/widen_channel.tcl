# Top database with a channel wider than 12 um
read_db $::env(DATABASE)
set block [ord::get_db_block]
set conditioner [$block findInst u_conditioner]
if {$conditioner eq "NULL"} {
  error "widen_channel: no u_conditioner in $::env(DATABASE)"
}

# Move the conditioner 3 um east, which widens its west channel from 10 to 13 um
set location [$conditioner getLocation]
$conditioner setPlacementStatus PLACED
$conditioner setLocation [expr {[lindex $location 0] + 3 * [$block getDefUnits]}] [lindex $location 1]
write_db $::env(OUT)
puts "widen_channel: u_conditioner moved 3 um east in [file tail $::env(OUT)]"
