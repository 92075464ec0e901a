# Scan chain stitching by location
set block [ord::get_db_block]

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock net back through gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# Trace a net back through buffers to the cell that drives it
proc source_cell {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Remove a driver, and the buffers and tie behind it, once its net has no load
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Group the scan flops by clock port
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  dict lappend domains $port $inst
}

# A synchronizer's first stage is stitched right ahead of its second stage, so that it feeds
# nothing but the next flop and no chain ends on it.
set first_stage_pattern {*stage1*}
set follows {}
set leaders {}
dict for {port flops} $domains {
  foreach inst $flops {
    if {![string match $first_stage_pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    set next ""
    for {set depth 0} {$depth < 4 && $next eq ""} {incr depth} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        set load ""
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
          }
        }
        if {$load eq ""} {
          break
        }
        set net [[$load findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "scan: no second stage found after [$inst getName]"
    }
    dict set follows [$next getName] $inst
    dict set leaders [$inst getName] 1
  }
}

# Order flops in a serpentine over bands of rows
set band [expr {10.0 * [$block getDefUnits]}]
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Clock gate that a flop hangs under, or "free" for a flop on the ungated tree
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return free
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return free
}

# Order flops gate by gate, each gate's flops in a serpentine and the gates in a serpentine of
# their centres. A chain that steps between branches of the tree needs hold buffers on the step,
# since gated and free branches arrive up to 100 ps apart, while steps under one gate need almost
# none (r27).
proc gate_order {flops band} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [clock_gate $inst] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $gate]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered {*}[serpentine [dict get $groups [lindex $entry 2]] $band]
  }
  return $ordered
}

# Choose each domain's chains and their ports
if {$level eq "cda_top"} {
  # The top's own chains take the scan ports that no partition uses, one chain for each clock.
  set free_in {}
  set free_out {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[string match {scan_in*} $name] && [llength [$net getITerms]] == 0} {
      lappend free_in $name
    }
    if {[string match {scan_out*} $name]} {
      set cell [source_cell $net]
      if {$cell eq "" || [string match TIE* [[$cell getMaster] getName]]} {
        lappend free_out $name
      }
    }
  }
  set free_in [lsort -dictionary $free_in]
  set free_out [lsort -dictionary $free_out]
  if {[llength $free_in] != [dict size $domains] || [llength $free_out] != [dict size $domains]} {
    error "scan: [dict size $domains] clock domains but free ports $free_in and $free_out"
  }
  set chains {}
  set index 0
  foreach port [lsort [dict keys $domains]] {
    lappend chains [list $port [lindex $free_in $index] [lindex $free_out $index]]
    incr index
  }
} else {
  if {[dict size $domains] != 1} {
    error "scan: a partition must have one clock domain, found [dict keys $domains]"
  }
  set chains [list [list [lindex [dict keys $domains] 0] {scan_in[0]} {scan_out[0]}] \
                   [list [lindex [dict keys $domains] 0] {scan_in[1]} {scan_out[1]}]]
}

# Split each domain's serpentine evenly over its chains
set chain_flops {}
dict for {port flops} $domains {
  set units {}
  foreach inst $flops {
    if {![dict exists $leaders [$inst getName]]} {
      lappend units $inst
    }
  }
  set ordered {}
  foreach inst [gate_order $units $band] {
    if {[dict exists $follows [$inst getName]]} {
      lappend ordered [dict get $follows [$inst getName]]
    }
    lappend ordered $inst
  }
  set mine [lsearch -all -index 0 $chains $port]
  set count [llength $mine]
  set size [expr {int(ceil(double([llength $ordered]) / $count))}]
  set start 0
  foreach chain_index $mine {
    set end [expr {$start + $size - 1}]
    # Keep a first stage with its second stage across the cut
    while {$end < [llength $ordered] - 1 && [dict exists $leaders [[lindex $ordered $end] getName]]} {
      incr end
    }
    dict set chain_flops $chain_index [lrange $ordered $start $end]
    set start [expr {$end + 1}]
  }
}

# Stitch each chain from its scan input to its scan output
set scan_report [open $report_dir/scan_chains.txt w]
dict for {chain_index flops} $chain_flops {
  lassign [lindex $chains $chain_index] port in_name out_name
  set net [[$block findBTerm $in_name] getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }

  # Take the scan output off its tie
  set out [$block findBTerm $out_name]
  set old [$out getNet]
  $out disconnect
  remove_dead_driver $old
  $out connect $net

  set line [format "chain %d clock %s %s to %s: %d flops, first %s, last %s" $chain_index $port \
    $in_name $out_name [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts "scan: $line"
  puts $scan_report $line
}
close $scan_report
