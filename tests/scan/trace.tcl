# Scan chain tracing

# Read a placed database, or a netlist linked against the LEF views that LEFS names
proc read_design_view {} {
  if {[info exists ::env(NETLIST)]} {
    foreach lef $::env(LEFS) {
      read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP_MODULE)
  } else {
    read_db $::env(DATABASE)
  }
}

# Find every scan input, scan output and partition scan pin that a net reaches. The search
# passes only buffers, delay cells and inverters and counts the inverters on the way.
proc scan_loads {net} {
  set found {}
  set seen {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        }
      } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set step [string match INV* $master_name]
          lappend queue [list [$output getNet] [expr {$inversions + $step}]]
        }
      } elseif {[$master isBlock] && [string match {scan_in*} $pin]} {
        lappend found [list partition $iterm $inversions]
      }
    }
  }
  return $found
}

# Name a scan load for messages
proc load_name {load} {
  lassign $load kind object
  if {$kind eq "partition"} {
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  return [$object getName]
}

# Walk one chain from a scan input port. Returns a dict with the flops, the port reached,
# the inversions and an error text, which is empty for a whole chain.
proc trace_chain {block in_name partition_chains} {
  set chain [dict create input $in_name output "" flops {} length 0 inversions 0 error ""]
  set net [[$block findBTerm $in_name] getNet]
  set visited {}
  while {1} {
    if {$net eq "NULL"} {
      dict set chain error "[dict get $chain length] flops, then a scan output pin drives no net"
      return $chain
    }
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      set last [expr {[llength [dict get $chain flops]] ? [lindex [dict get $chain flops] end] : $in_name}]
      dict set chain error "path ends after $last ([dict get $chain length] flops) without reaching a scan input or scan output"
      return $chain
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {load_name $load}]
      dict set chain error "path forks after [dict get $chain length] flops into [join $names {, }]"
      return $chain
    }
    lassign [lindex $loads 0] kind object inversions
    dict incr chain inversions $inversions

    if {$kind eq "port"} {
      dict set chain output [$object getName]
      return $chain
    }

    if {$kind eq "partition"} {
      # Continue through a partition on the chain that its own run traced
      set inst [$object getInst]
      set key "[[$inst getMaster] getName] [[$object getMTerm] getName]"
      if {![dict exists $partition_chains $key]} {
        dict set chain error "reaches [$inst getName]/[[$object getMTerm] getName], which has no traced chain"
        return $chain
      }
      lassign [dict get $partition_chains $key] out_pin length inversions
      dict lappend chain flops "[$inst getName]/($length)"
      dict incr chain length $length
      dict incr chain inversions $inversions
      set net [[$inst findITerm $out_pin] getNet]
      continue
    }

    if {[dict exists $visited [$object getName]]} {
      dict set chain error "path loops back to [$object getName]"
      return $chain
    }
    dict set visited [$object getName] 1
    dict lappend chain flops [$object getName]
    dict incr chain length
    # SDFH stores and drives the inverted input on QN
    dict incr chain inversions
    set net [[$object findITerm QN] getNet]
  }
}

# Trace back a clock net through buffers and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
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

# List the scan input ports in index order
proc scan_inputs {block} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match {scan_in*} [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
