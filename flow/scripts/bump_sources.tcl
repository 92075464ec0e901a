# Bump feed points for sign-off
#
# Run: DB=build/cda_top/3_pdn.odb OUT=build/cda_top/bump_sources.toml \
#        openroad -no_init -no_splash -exit flow/scripts/bump_sources.tcl
# and paste the output into the [power] table of signoff/cda_top.toml.

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

# Pad and feed points. Sign-off widens each point to a 1.6 um square, so points go 1.6 um apart
# along every strap that lies under the pad for at least that width.
set pad 12.0

# Bump array: rows 40 um apart, VSS and VDD alternating 20 um apart along a row, each pad inside the die
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set rows {}
for {set y 14.73} {$y + $pad / 2 <= $height} {set y [expr {$y + 40.0}]} { lappend rows $y }
set columns(VSS) {}
set columns(VDD) {}
for {set x 10.216} {$x + $pad / 2 <= $width} {set x [expr {$x + 40.0}]} { lappend columns(VSS) $x }
for {set x 30.216} {$x + $pad / 2 <= $width} {set x [expr {$x + 40.0}]} { lappend columns(VDD) $x }
set step 1.6
set count [expr {int($pad / $step + 1e-6)}]

foreach net {VDD VSS} {
  # Collect the net's M9 straps
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }

  # Feed each pad's straps along the pad's height
  set points {}
  foreach y $rows {
    foreach x $columns($net) {
      set left [expr {$x - $pad / 2}]
      set right [expr {$x + $pad / 2}]
      foreach strap $straps {
        set low [expr {max($left, [lindex $strap 0])}]
        set high [expr {min($right, [lindex $strap 1])}]
        if {$high - $low < $step - 1e-6} continue
        set centre [expr {($low + $high) / 2}]
        for {set i 0} {$i < $count} {incr i} {
          set point_y [expr {$y + ($i - ($count - 1) / 2.0) * $step}]
          lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
        }
      }
    }
  }
  puts "bump_sources: $net [expr {[llength $rows] * [llength $columns($net)]}] bumps, [llength $points] points"

  # Write eight points a line
  puts $out "sources.$net = \["
  for {set i 0} {$i < [llength $points]} {incr i 8} {
    puts $out "  [join [lrange $points $i [expr {$i + 7}]] {, }],"
  }
  puts $out "\]"
}
close $out
