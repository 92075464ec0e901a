# Floorplan and scan check
source [file join [file dirname [info script]] .. flow scripts setup.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

# Record one result
proc check {ok text} {
  if {$ok} {
    puts "check_floorplan: pass: $text"
  } else {
    puts "check_floorplan: FAIL: $text"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Die, macros and ports
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}

# Edge and centre of a port's pin shape
proc port_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return [list none 0 0 none]
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return [list none 0 0 none]
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  set edge none
  if {$y < 0.2} {
    set edge south
  } elseif {$y > $::die_height - 0.2} {
    set edge north
  } elseif {$x < 0.2} {
    set edge west
  } elseif {$x > $::die_width - 0.2} {
    set edge east
  }
  return [list $edge $x $y $layer]
}

# Ports matching a pattern, in bit order
proc ports_like {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Hold ports to an edge, a span along it and a set of layers
proc check_ports {patterns edge low high layers} {
  set bad {}
  set count 0
  foreach pattern $patterns {
    foreach name [ports_like $pattern] {
      lassign [port_place $name] found x y layer
      set along [expr {$edge in {north south} ? $x : $y}]
      if {$found ne $edge || $along < $low - 0.01 || $along > $high + 0.01 || $layer ni $layers} {
        lappend bad "$name ($found [format %.2f $along] $layer)"
      }
      incr count
    }
  }
  check [expr {$count > 0 && ![llength $bad]}] \
    [format "%d ports %s on the %s edge from %.1f to %.1f um on %s %s" $count $patterns $edge $low $high $layers \
      [lrange $bad 0 3]]
}

# Macro position and orientation
proc check_macro {name x y orientation {tolerance 0.1}} {
  if {![dict exists $::macros $name]} {
    check 0 "macro $name is placed"
    return
  }
  set inst [dict get $::macros $name]
  set box [$inst getBBox]
  set found_x [microns [$box xMin]]
  set found_y [microns [$box yMin]]
  set found [$inst getOrient]
  check [expr {abs($found_x - $x) <= $tolerance && abs($found_y - $y) <= $tolerance && $found eq $orientation}] \
    [format "macro %s at %.2f %.2f %s (found %.2f %.2f %s)" $name $x $y $orientation $found_x $found_y $found]
}

# Utilization of the rows, taps aside
set cell_area 0.0
set std_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lappend std_cells $inst
  if {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
if {$level ne "cda_top"} {
  # The outline is derived at 53% from the scan netlist, and placement repair adds a few points.
  check [expr {$utilization >= 50.0 && $utilization <= 56.0}] \
    [format "utilization %.1f%% within 50%% to 56%% (target 53%%)" $utilization]
} else {
  check [expr {$utilization <= 70.0}] [format "channel utilization %.1f%% at most 70%%" $utilization]
}

# Keep-outs: no row and no cell within the halo of a macro. Cells count once they are legal,
# which shows as every cell standing on a row.
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach cell $std_cells {
  if {![dict exists $row_ys [lindex [$cell getLocation] 1]]} {
    set legal 0
    break
  }
}
if {!$legal} {
  puts "check_floorplan: note: cells are not legalized yet, so only rows are held to the keep-outs"
  set std_cells_in_rows {}
} else {
  set std_cells_in_rows $std_cells
}
set halo [expr {$level eq "cda_top" ? 1.0 : 2.0}]
set intrusions {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  set margin [expr {int($halo * $dbu) - 1}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      lappend intrusions "row [$row getName] at $name"
    }
  }
  foreach cell $std_cells_in_rows {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      lappend intrusions "cell [$cell getName] at $name"
    }
  }
}
check [expr {![llength $intrusions]}] "no row or cell within $halo um of a macro [lrange $intrusions 0 3]"

# Routing layers of the flow and of the supply straps (via stacks leave short pads between layers)
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 5 * $dbu} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
if {$level eq "cda_top"} {
  check [expr {$top_routing_layer eq "M7"}] "signal routing up to $top_routing_layer (M7)"
  check [expr {"M8" in $supply_layers && "M9" in $supply_layers && "M6" ni $supply_layers && "M7" ni $supply_layers}] \
    "supply straps on M8 and M9 and none on M6 or M7 ($supply_layers)"
} else {
  check [expr {$top_routing_layer eq "M5"}] "signal routing up to $top_routing_layer (M5)"
  set above {}
  foreach layer $supply_layers {
    if {$layer in {M6 M7 M8 M9}} {
      lappend above $layer
    }
  }
  check [expr {![llength $above]}] "supply straps up to M5 only ($supply_layers)"
  set supply_pins {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          dict set supply_pins [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  check [expr {[dict keys $supply_pins] eq "M5"}] "supply pins on M5 ([dict keys $supply_pins])"
}

# Level floorplan
switch $level {
  cda_lane {
    set rams [lsort -dictionary [lmap {name inst} $macros {set name}]]
    check [expr {[llength $rams] == 8}] "8 state macros ([llength $rams])"
    set core [$block getCoreArea]
    set x [expr {[microns [$core xMin]] + 4.0}]
    foreach ram $rams {
      check_macro $ram $x [microns [$core yMin]] R0
      set x [expr {$x + [microns [[[dict get $macros $ram] getMaster] getWidth]] + 4.0}]
    }
    set band [expr {[microns [$core yMin]] + [microns [[[dict get $macros [lindex $rams 0]] getMaster] getHeight]]}]
    check_ports clk north [expr {$die_width / 2 - 1.0}] [expr {$die_width / 2 + 1.0}] M5
    check_ports {slot_* fit_* cfg_* scan_* rst_n} east $band $die_height M4
  }
  cda_conditioner {
    set tables [lsort -dictionary [lmap {name inst} $macros {set name}]]
    check [expr {[llength $tables] == 4}] "4 table macros ([llength $tables])"
    set core [$block getCoreArea]
    set core_height [microns [$core dy]]
    set middle [expr {$die_height / 2}]
    foreach table $tables {
      regexp {\[([0-9]+)} $table -> slot
      set master [[dict get $macros $table] getMaster]
      set width [microns [$master getWidth]]
      set height [microns [$master getHeight]]
      set quarter [expr {$slot < 2 ? 0.25 : 0.75}]
      set y [expr {[microns [$core yMin]] + floor(($quarter * $core_height - $height / 2) / 0.27) * 0.27}]
      if {$slot % 2 == 0} {
        check_macro $table [microns [$core xMin]] $y MY
      } else {
        check_macro $table [expr {[microns [$core xMax]] - $width}] $y R0
      }
    }
    set low [expr {0.25 * $die_height + 21.0}]
    set high [expr {0.75 * $die_height - 21.0}]
    check_ports {slot0_* slot2_*} west $low $high M4
    check_ports {slot1_* slot3_*} east $low $high M4
    check_ports clk west [expr {$middle - 0.5}] [expr {$middle + 0.5}] M4
    check_ports {sample_*} south 0 $die_width M5
    check_ports {cfg_* rst_n scan_*} west 0 [expr {0.25 * $die_height - 21.0}] M4
  }
  cda_top {
    foreach {name orientation} {u_lane0 R0 u_lane1 MY u_lane2 MX u_lane3 R180 u_conditioner R0} {
      if {![dict exists $macros $name]} {
        check 0 "partition $name is placed"
        continue
      }
      set inst [dict get $macros $name]
      set box [$inst getBBox]
      dict set edges $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      check [expr {[$inst getOrient] eq $orientation}] "partition $name in $orientation ([$inst getOrient])"
    }
    lassign [dict get $edges u_lane0] sw_x0 sw_y0 sw_x1 sw_y1
    lassign [dict get $edges u_lane1] se_x0 se_y0 se_x1 se_y1
    lassign [dict get $edges u_lane2] nw_x0 nw_y0 nw_x1 nw_y1
    lassign [dict get $edges u_lane3] ne_x0 ne_y0 ne_x1 ne_y1
    lassign [dict get $edges u_conditioner] c_x0 c_y0 c_x1 c_y1
    set core [$block getCoreArea]
    set core_x0 [microns [$core xMin]]
    set core_y0 [microns [$core yMin]]
    set core_x1 [microns [$core xMax]]
    set core_y1 [microns [$core yMax]]

    # Lanes at the corners of the core, the conditioner from the south strip to the north edge,
    # each within a row and a track of its place
    set near 0.32
    check [expr {abs($sw_x0 - $core_x0) < $near && abs($nw_x0 - $core_x0) < $near &&
                 abs($se_x1 - $core_x1) < $near && abs($ne_x1 - $core_x1) < $near &&
                 abs($nw_y1 - $core_y1) < $near && abs($ne_y1 - $core_y1) < $near && abs($c_y1 - $core_y1) < $near &&
                 abs($sw_y0 - $se_y0) < $near && abs($sw_y0 - $c_y0) < $near}] \
      "lanes at the corners, conditioner from the south strip to the north edge"
    set channels [list [expr {$c_x0 - $sw_x1}] [expr {$se_x0 - $c_x1}] [expr {$c_x0 - $nw_x1}] [expr {$ne_x0 - $c_x1}] \
      [expr {$nw_y0 - $sw_y1}] [expr {$ne_y0 - $se_y1}] [expr {$sw_y0 - $core_y0}]]
    set widest [tcl::mathfunc::max {*}$channels]
    set narrowest [tcl::mathfunc::min {*}$channels]
    check [expr {$narrowest >= 9.9 && $widest <= 12.0}] \
      [format "channels and south strip from %.2f to %.2f um, none wider than 12 um" $narrowest $widest]
    check [expr {abs($die_width / $die_height - 1.3) <= 0.1}] \
      [format "die %.1f x %.1f um, %.2f to 1 (1.2 to 1.4)" $die_width $die_height [expr {$die_width / $die_height}]]

    # South order of the stream hub, clock on the centre line
    set expected [concat result_ready result_valid [ports_like {result_data*}] rst_n clk \
      sample_valid sample_ready [ports_like {sample_data*}]]
    set south {}
    foreach bterm [$block getBTerms] {
      lassign [port_place [$bterm getName]] edge x y layer
      if {$edge eq "south"} {
        lappend south [list $x [$bterm getName]]
      }
    }
    set order [lmap entry [lsort -real -index 0 $south] {lindex $entry 1}]
    set first_difference [lsearch -exact [lmap a $order b $expected {expr {$a eq $b}}] 0]
    set difference [expr {$first_difference < 0 ? "" : "at [lindex $order $first_difference], [lindex $expected $first_difference] expected"}]
    check [expr {$order eq $expected}] "south pins in the hub's order ([llength $order] pins) $difference"
    lassign [port_place clk] edge x y layer
    check [expr {abs($x - $die_width / 2) <= 0.05}] [format "clk at %.3f um, centre line %.3f um" $x [expr {$die_width / 2}]]
    check_ports {reg_* scan_*} west 0 $die_height M6
  }
}

# Scan chains: trace each from its scan input to its scan output through SI pins and buffers
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set flops {}
foreach inst $std_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set chains 0
set chain_faults {}
foreach name [ports_like {scan_in*}] {
  set net [[$block findBTerm $name] getNet]
  set loads [chain_loads $net]
  if {![llength $loads]} {
    continue
  }
  set length 0
  set last ""
  while {1} {
    set flop_loads [lsearch -all -inline -index 0 $loads flop]
    set port_loads [lsearch -all -inline -index 0 $loads port]
    if {[llength $flop_loads] == 1 && ![llength $port_loads]} {
      set inst [lindex $flop_loads 0 1]
      if {[dict get $flops [$inst getName]]} {
        lappend chain_faults "$name loops at [$inst getName]"
        break
      }
      dict set flops [$inst getName] 1
      incr length
      set last $inst
      set loads [chain_loads [[$inst findITerm QN] getNet]]
    } elseif {[llength $port_loads] == 1 && ![llength $flop_loads] && $length > 0} {
      incr chains
      if {[string match {*stage1*} [$last getName]]} {
        lappend chain_faults "$name ends on the synchronizer stage [$last getName]"
      }
      puts [format "check_floorplan: chain %s to %s, %d flops" $name [lindex $port_loads 0 1] $length]
      break
    } else {
      lappend chain_faults "$name breaks after $length flops"
      break
    }
  }
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
set expected_chains 2
check [expr {$chains == $expected_chains && ![llength $chain_faults]}] \
  "$chains scan chains of the level's own flops, $expected_chains expected [lrange $chain_faults 0 3]"
check [expr {$unchained == 0 && [dict size $flops] > 0}] "every one of [dict size $flops] scan flops is on a chain ($unchained are not)"

# Clock gates have their test enable on scan_enable
set free_gates {}
set scan_enable [[$block findBTerm scan_enable] getNet]
foreach inst $std_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net ne $scan_enable} {
      lappend free_gates [$inst getName]
    }
  }
}
check [expr {![llength $free_gates]}] "every clock gate's test enable comes from scan_enable [lrange $free_gates 0 3]"

if {$failures} {
  puts "check_floorplan: $level FAIL ($failures failed)"
  exit 1
}
puts "check_floorplan: $level PASS"
