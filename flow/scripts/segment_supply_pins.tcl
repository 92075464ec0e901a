# Split a partition abstract's M5 supply pins into segments, one for each of the top's M8 straps of
# the same net.
#
# The partition's M5 straps take current from its M1 and M2 rails along their whole height, and the
# top joins them to an M8 strap of their net every m8_pair_pitch. The abstract written by
# write_abstract_lef gives each strap as one rectangle, and sign-off's solver feeds each rectangle
# at its midpoint, so that a partition's whole current entered the top at its mid-row (runs/r28).
# Here each strap becomes abutting rectangles whose boundaries lie halfway between two straps of the
# net, so that every segment is centred on one of them. The metal is unchanged: the rectangles cover
# exactly the strap.
#
# Boundaries lie at mid-row + (phase + k) x pitch. At the top, a VSS and VDD pair of M8 straps
# (2.0 um wide, 1.0 um apart) is centred on each mid-row and repeats every pitch, VSS below in an
# unflipped instance and above in a flipped one. Boundaries at phase 0 then fall in the 1.0 um gap of
# each pair, 0.5 um from either strap in either orientation, and each segment's midpoint falls in
# the gap between two pairs, about 0.5 um from a strap of each net. The top's grid script checks every
# boundary against the straps it builds (check_segment_boundaries in pdn_top.tcl).

proc segment_supply_pins {lef_in lef_out pitch phases} {
  set in [open $lef_in]
  set lines [split [read $in] "\n"]
  close $in

  # The mid-row in the abstract's own coordinates
  set height ""
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      break
    }
  }
  if {$height eq ""} {
    error "segment_supply_pins: no SIZE in $lef_in"
  }
  set mid [expr {$height / 2.0}]

  set out {}
  set pin ""
  set layer ""
  set split 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set layer ""
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+$pin\\s*$" $line]} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    }
    if {[dict exists $phases $pin] && $layer eq "M5" &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2] &&
        $y2 - $y1 > $pitch} {
      set phase [dict get $phases $pin]
      set cuts [list $y1]
      set k [expr {int(floor(($y1 - $mid) / $pitch - $phase)) }]
      while {1} {
        set b [expr {round(1000.0 * ($mid + ($phase + $k) * $pitch)) / 1000.0}]
        incr k
        if {$b >= $y2 - 0.5} {
          break
        }
        if {$b > $y1 + 0.5} {
          lappend cuts $b
        }
      }
      lappend cuts $y2
      for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
        lappend out [format "%sRECT %s %.3f %s %.3f ;" $indent $x1 [lindex $cuts $i] $x2 [lindex $cuts [expr {$i + 1}]]]
      }
      incr split
      continue
    }
    lappend out $line
  }
  if {$split == 0} {
    error "segment_supply_pins: no M5 supply rectangle of [dict keys $phases] in $lef_in"
  }
  set f [open $lef_out w]
  puts -nonewline $f [join $out "\n"]
  close $f
  puts "segment_supply_pins: split $split M5 supply rectangles at a pitch of $pitch um"
}
