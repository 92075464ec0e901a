# Top power grid

# Rails in the channels, with M5 straps that stop at the partitions
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset

# Find the partitions' mid-rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mid_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    set box [$inst getBBox]
    lappend mid_rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set mid_rows [lsort -real -unique $mid_rows]

# Lay the M8 pairs so that one VSS and VDD pair straddles every mid-row. Sign-off's solver feeds each
# partition supply pin at its midpoint, and the 0.12 um M5 pins carry that current to the nearest M8
# straps only, so the drop there is set by the distance from the mid-row to the pair.
set m8_width 2.0
set m8_spacing 1.0
set span [expr {[lindex $mid_rows 1] - [lindex $mid_rows 0]}]
set m8_pitch [expr {round(1000 * $span / int($span / (2 * ($m8_width + $m8_spacing)))) / 1000.0}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m8_offset [expr {fmod([lindex $mid_rows 0] - $core_y - ($m8_width + $m8_spacing) / 2, $m8_pitch)}]
foreach row $mid_rows {
  set miss [expr {fmod($row - $core_y - $m8_offset - ($m8_width + $m8_spacing) / 2 + $m8_pitch / 2, $m8_pitch) - $m8_pitch / 2}]
  if {abs($miss) > 0.05} {
    error "pdn: M8 pair misses the partition mid-row at $row um by $miss um"
  }
  puts [format "pdn: M8 pair centred %.3f um from the partition mid-row at %.3f um" $miss $row]
}
puts [format "pdn: M8 straps %.1f um wide, %.1f um apart, pairs at %.3f um" $m8_width $m8_spacing $m8_pitch]

# Power layers over the whole die, at the kit's maximum width of 2 um and 1 um spacing.
# The M9 straps are the supply pins, under the bump pads.
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 10.0

# The V6 and V8 arrays are spread to the deck's cut spacing, which pdngen's default arrays break.
# Each stack from M5 to M8 has at most seven rows of cuts: its M6 pad is then 522 nm tall, within
# the 640 nm maximum width of M6, where the full width of the M8 strap gave 1,000 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each partition's M5 supply pins to the M8 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cda_lane cda_conditioner}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

# The partitions' abstracts split each M5 supply pin into segments (segment_supply_pins.tcl), whose
# boundaries must lie off every M8 strap of their net, or the via stacks at a boundary would be cut
# in two. Boundaries lie in the 1.0 um gap of each pair, 0.5 um from either strap. Stop on any that
# lies within 0.2 um of a strap of its net, and print the least clearance.
proc check_segment_boundaries {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set least ""
  set boundaries 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
    if {[llength $straps] == 0} {
      error "pdn: no M8 strap on $net_name"
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] ni $::partitions} {
        continue
      }
      # A boundary is where one rectangle of a strap ends and the next begins
      set starts {}
      set ends {}
      foreach geometry [[$inst findITerm $net_name] getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M5"} {
          lappend starts "[$rect xMin],[$rect yMin]"
          lappend ends "[$rect xMin],[$rect yMax]"
        }
      }
      foreach end $ends {
        if {$end ni $starts} {
          continue
        }
        set y [lindex [split $end ,] 1]
        incr boundaries
        foreach strap $straps {
          lassign $strap lo hi
          set clearance [expr {($y < $lo ? $lo - $y : ($y > $hi ? $y - $hi : -1)) / double($dbu)}]
          if {$least eq "" || $clearance < $least} {
            set least $clearance
          }
          if {$clearance < 0.2} {
            error [format "pdn: a %s pin segment of %s ends at y = %.3f um, %.3f um from an M8 strap of its net" \
              $net_name [$inst getName] [expr {$y / double($dbu)}] $clearance]
          }
        }
      }
    }
  }
  if {$boundaries == 0} {
    error "pdn: the partitions' supply pins have no segment boundary"
  }
  puts [format "pdn: %d partition supply-pin segment boundaries, each at least %.3f um from an M8 strap of its net" \
    $boundaries $least]
}

# Check the boundaries as soon as pdn.tcl has built the grid
rename pdngen pdngen_stock
proc pdngen {args} {
  pdngen_stock {*}$args
  check_segment_boundaries
}
