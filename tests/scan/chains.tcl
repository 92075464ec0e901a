# Scan chains of a placed database
source [file join [file dirname [info script]] trace.tcl]

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_design_view
set block [ord::get_db_block]
set level [$block getName]
set failures {}

# Simulate a netlist as given, and write one from a database
if {[info exists ::env(NETLIST)]} {
  file copy -force $::env(NETLIST) $out_dir/netlist.v
  puts "scan_shift: $level netlist $::env(NETLIST)"
} else {
  write_verilog $out_dir/netlist.v
  puts "scan_shift: $level netlist written from $::env(DATABASE)"
}

# Read the chains of the partitions, traced by their own runs
set partition_chains {}
set paths [expr {[info exists ::env(PARTITION_CHAINS)] ? $::env(PARTITION_CHAINS) : ""}]
foreach path [string trim $paths] {
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 6} {
      lassign $line partition in_pin out_pin length inversions clock
      dict set partition_chains "$partition $in_pin" [list $out_pin $length $inversions]
    }
  }
  close $channel
}

# Find the clock port of every scan flop
set clocks {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict set scan_flops [$inst getName] 1
  set net [[$inst findITerm CLK] getNet]
  set port [expr {$net eq "NULL" ? "" : [clock_port $net]}]
  if {$port eq ""} {
    lappend failures "[$inst getName] has no clock from a port"
  } else {
    dict set clocks $port 1
  }
}
puts "scan_shift: $level has [dict size $scan_flops] scan flops on clocks [join [dict keys $clocks] {, }]"

# Trace every chain from its scan input
set chains {}
set on_chain {}
foreach in_name [scan_inputs $block] {
  set chain [trace_chain $block $in_name $partition_chains]
  if {[dict get $chain error] ne ""} {
    lappend failures "chain from $in_name: [dict get $chain error]"
    continue
  }
  foreach name [dict get $chain flops] {
    if {[dict exists $on_chain $name]} {
      lappend failures "$name is on two chains"
    }
    dict set on_chain $name 1
  }
  set first [lindex [dict get $chain flops] 0]
  set clock ""
  if {[dict exists $scan_flops $first]} {
    set clock [clock_port [[[$block findInst $first] findITerm CLK] getNet]]
  }
  dict set chain clock $clock
  lappend chains $chain
  puts [format "scan_shift: %s to %s: %d flops, %d inversions, first %s" $in_name \
    [dict get $chain output] [dict get $chain length] [dict get $chain inversions] $first]
}

# Every scan flop must sit on a chain
set missed [lmap name [dict keys $scan_flops] {expr {[dict exists $on_chain $name] ? [continue] : $name}}]
if {[llength $missed] > 0} {
  lappend failures "[llength $missed] scan flops on no chain, for example [lindex $missed 0]"
}

# Write the chains for the testbench and for a run of the level above
set channel [open $out_dir/chains.txt w]
set include [open $out_dir/chains.svh w]
puts $include "localparam int CHAINS = [llength $chains];"
set in_bits {}
set out_bits {}
set lengths {}
set inverts {}
foreach chain $chains {
  puts $channel [list $level [dict get $chain input] [dict get $chain output] [dict get $chain length] \
    [dict get $chain inversions] [dict get $chain clock]]
  regexp {\[(\d+)\]} [dict get $chain input] -> in_bit
  regexp {\[(\d+)\]} [dict get $chain output] -> out_bit
  lappend in_bits $in_bit
  lappend out_bits $out_bit
  lappend lengths [dict get $chain length]
  lappend inverts [expr {[dict get $chain inversions] % 2}]
}
close $channel
if {[llength $chains] > 0} {
  puts $include "localparam int IN_BIT \[CHAINS\] = '{[join $in_bits {, }]};"
  puts $include "localparam int OUT_BIT \[CHAINS\] = '{[join $out_bits {, }]};"
  puts $include "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
  puts $include "localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};"
}
close $include

set channel [open $out_dir/chain_flops.txt w]
foreach chain $chains {
  puts $channel "[dict get $chain input] [dict get $chain output]"
  foreach name [dict get $chain flops] {
    puts $channel "  $name"
  }
}
close $channel

# List the masters for the cell models
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $masters $name]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {[$master isBlock]} {
    dict set masters $name block
  } elseif {$signals == 0} {
    dict set masters $name physical
  } elseif {[string match ICG* $name]} {
    dict set masters $name icg
  } else {
    dict set masters $name cell
  }
}
set channel [open $out_dir/masters.txt w]
dict for {name kind} $masters {
  puts $channel "$name $kind"
}
close $channel

# Declare the ports and the instance for the testbench
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$bit + 1}]
  }
  dict set directions $name [$bterm getIoType]
}
set include [open $out_dir/dut.svh w]
set connections {}
foreach name [lsort [dict keys $widths]] {
  set width [dict get $widths $name]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {[dict get $directions $name] eq "OUTPUT"} {
    puts $include "wire $range$name;"
  } elseif {[dict exists $clocks $name]} {
    puts $include "logic $name = 1'b0;"
    puts $include "always #5ns $name = !$name;"
  } elseif {$name eq "scan_enable"} {
    puts $include "logic $name = 1'b1;"
  } elseif {$name eq "scan_in"} {
    puts $include "logic $range$name;"
  } else {
    puts $include "logic $range$name = '0;"
  }
  lappend connections "    .$name\($name\)"
}
puts $include "$level u_dut (\n[join $connections ",\n"]\n);"
close $include

# Stop on any fault found by tracing
foreach failure $failures {
  puts "scan_shift: FAIL: $level: $failure"
}
if {[llength $failures] > 0 || [llength $chains] == 0} {
  if {[llength $chains] == 0} {
    puts "scan_shift: FAIL: $level: no chain found"
  }
  exit 1
}
