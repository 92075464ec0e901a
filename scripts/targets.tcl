# Layout and clock targets of one level
set level $::env(LEVEL)
set database $::env(DATABASE)
set failures 0

proc fail_run {text} {
  puts "targets: FAIL: $text"
  puts "targets: $::level FAIL"
  exit 1
}

# Record one check's figure against its bound
proc judge {name ok text} {
  if {$ok} {
    puts "targets: $::level $name: $text: pass"
  } else {
    puts "targets: $::level $name: $text: FAIL"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc thousands {number} {
  regsub -all {\d(?=(\d{3})+($|\.))} [format %.1f $number] {&,}
}

if {![file exists $database]} {
  fail_run "no database $database"
}
if {[catch {read_db $database} message]} {
  fail_run "reading $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_run "$database holds no block"
}
set dbu [$block getDefUnits]
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) :
  ($level eq "cda_top" ? "channels hold_buffers slvt taps" : "utilization hold_buffers slvt")}]
puts "targets: $level on $database, checks: $checks"

# Instance names of the buffers and delay cells, by the stage that inserts them. Hold buffers are
# told apart by name alone, so a buffer or delay cell with a name that no entry matches fails the
# hold-buffer check rather than going uncounted.
set buffer_names {
  hold  hold<N>                          {^hold\d+$}
  hold  eco_hold_buffer_<N>              {^eco_hold_buffer_\d+$}
  other synthesis                        {^_\d+_$}
  other buffer_ports                     {^(input|output)\d+$}
  other {placement and timing repair}    {^(place|fanout|wire|split|max_cap|max_length|load_slew|rebuffer|clone)\d+$}
  other {clock tree}                     {^(clkbuf_.+|clkload\d+|delaybuf_\d+_.+)$}
  other {clock splits}                   {^clock_split_\d+$}
  other {top clock trunk}                {^clock_(root|(west|east)_(foot|corner|branch)|tap_.+|top_tap|(top|root)_delay_\d+|gate_stage_\d+)$}
  other {scan, port and skew buffers}    {^(scan_enable_input\d*|scan_port_buffer_\d+|port_\d+|port_skew_\d+)$}
  other {routed ECO repairs}             {^eco_(clock_split|setup_buffer|slew_buffer)_\d+$}
}
set hold_counts {}
set buffer_counts {}
set unnamed {}

# Sort the cells: macros, physical cells and the cells that count
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set slvt_count 0
set macro_area 0.0
set macros {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }

  # Fillers and taps hold no logic
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count

  # Hold buffers by name, whatever their master
  set origin ""
  foreach {kind label pattern} $buffer_names {
    if {[regexp $pattern [$inst getName]]} {
      set origin $label
      break
    }
  }
  if {$origin ne "" && $kind eq "hold"} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_counts $origin
  }
  if {[regexp {^(BUF|HB)} $name]} {
    if {$origin eq ""} {
      lappend unnamed [$inst getName]
    } else {
      dict incr buffer_counts $origin
    }
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    lappend unknown $name
  } elseif {$flavour eq "SL"} {
    incr slvt_count
  }
}
if {![llength [$block getRows]]} {
  fail_run "$database has no rows"
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "targets: %s has %d cells (%s um2), %d macros (%s um2), core %.3f x %.3f um" $level $cell_count \
  [thousands $cell_area] [llength $macros] [thousands $macro_area] [microns [$core dx]] [microns [$core dy]]]
if {$cell_count == 0} {
  fail_run "no standard cell in $database"
}

# Placement area: the rows, which the floorplan cuts around each macro and its halo
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

# Utilization of the placed database, held to 53% within half a point
if {"utilization" in $checks} {
  set utilization [expr {100.0 * $cell_area / $row_area}]
  judge utilization [expr {abs($utilization - 53.0) <= 0.5}] \
    [format "%.2f%% = %s um2 / %s um2 of rows, bound 53.0%% +- 0.5" $utilization [thousands $cell_area] \
      [thousands $row_area]]
}

# Density after routing, for information
if {"density" in $checks} {
  puts [format "targets: %s density: %.2f%% = %s um2 / %s um2 of rows after routing (information)" $level \
    [expr {100.0 * $cell_area / $row_area}] [thousands $cell_area] [thousands $row_area]]
}

# Hold buffers as a share of cell area
if {"hold_buffers" in $checks} {
  set origins {}
  foreach {kind label pattern} $buffer_names {
    if {$kind eq "hold"} {
      lappend origins "[expr {[dict exists $hold_counts $label] ? [dict get $hold_counts $label] : 0}] $label"
    }
  }
  set tally {}
  dict for {label count} $buffer_counts {
    lappend tally "$count $label"
  }
  puts "targets: $level buffer and delay cells by name: [join [concat $tally [list "[llength $unnamed] unknown"]] {, }]"
  if {[llength $unnamed]} {
    judge hold_buffers 0 "[llength $unnamed] buffer or delay cells with a name that no stage gives ([lrange [lsort $unnamed] 0 4])"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  judge hold_buffers [expr {$share < 10.0}] \
    [format "%.2f%% = %d buffers (%s), %s um2 of %s um2, bound under 10%%" $share $hold_count [join $origins {, }] \
      [thousands $hold_area] [thousands $cell_area]]
}

# SLVT share of the cells
if {"slvt" in $checks} {
  if {[llength $unknown]} {
    judge slvt 0 "[llength $unknown] cells of no known threshold voltage ([lsort -unique $unknown])"
  } else {
    set share [expr {100.0 * $slvt_count / $cell_count}]
    judge slvt [expr {$share <= 32.0}] [format "%.2f%% = %d of %d cells, bound at most 32%%" $share $slvt_count $cell_count]
  }
}

# Channels: every gap between two facing partitions, and between a partition and the core edge
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

# Keep a gap only if no other partition stands in it
proc gap_clear {gap boxes skip} {
  dict for {name box} $boxes {
    if {$name ni $skip && [overlaps $gap $box]} {
      return 0
    }
  }
  return 1
}

if {"channels" in $checks} {
  set boxes {}
  foreach inst $macros {
    if {![$inst isPlaced]} {
      judge channels 0 "partition [$inst getName] is not placed"
      continue
    }
    dict set boxes [$inst getName] [box_of $inst]
  }
  set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
  lassign $core_box cx0 cy0 cx1 cy1
  set gaps {}
  dict for {a abox} $boxes {
    lassign $abox ax0 ay0 ax1 ay1

    # Partitions facing each other across a vertical or a horizontal channel
    dict for {b bbox} $boxes {
      lassign $bbox bx0 by0 bx1 by1
      set low [expr {max($ay0, $by0)}]
      set high [expr {min($ay1, $by1)}]
      if {$bx0 >= $ax1 - 1e-3 && $high - $low > 1e-3} {
        set gap [list $ax1 $low $bx0 $high]
        if {[gap_clear $gap $boxes [list $a $b]]} {
          lappend gaps [list [expr {$bx0 - $ax1}] "$a to $b"]
        }
      }
      set low [expr {max($ax0, $bx0)}]
      set high [expr {min($ax1, $bx1)}]
      if {$by0 >= $ay1 - 1e-3 && $high - $low > 1e-3} {
        set gap [list $low $ay1 $high $by0]
        if {[gap_clear $gap $boxes [list $a $b]]} {
          lappend gaps [list [expr {$by0 - $ay1}] "$a to $b"]
        }
      }
    }

    # Strips between a partition and the core edge
    foreach {side gap} [list \
      west [list $cx0 $ay0 $ax0 $ay1] east [list $ax1 $ay0 $cx1 $ay1] \
      south [list $ax0 $cy0 $ax1 $ay0] north [list $ax0 $ay1 $ax1 $cy1]] {
      lassign $gap gx0 gy0 gx1 gy1
      set width [expr {$side in {west east} ? $gx1 - $gx0 : $gy1 - $gy0}]
      if {$width > 1e-3 && [gap_clear $gap $boxes [list $a]]} {
        lappend gaps [list $width "$a to the $side core edge"]
      }
    }
  }
  if {[dict size $boxes] < 2} {
    judge channels 0 "[dict size $boxes] partitions placed, at least 2 expected"
  } elseif {![llength $gaps]} {
    judge channels 0 "no channel found between [dict keys $boxes]"
  } else {
    set gaps [lsort -real -decreasing -index 0 $gaps]
    foreach gap $gaps {
      puts [format "targets: %s channel %.3f um, %s" $level {*}$gap]
    }
    lassign [lindex $gaps 0] widest where
    judge channels [expr {$widest <= 12.0}] \
      [format "widest %.3f um (%s) of %d channels and strips, bound at most 12 um" $widest $where [llength $gaps]]
  }
}

# Tap arrival at each partition's clock pin, from the top's own timing at one corner
if {"taps" in $checks} {
  set corner $::env(CORNER)
  foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIBS)] {
    if {![file exists $lib]} {
      fail_run "no Liberty file $lib"
    }
    read_liberty $lib
  }
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(SDC)} message]} {
    fail_run "reading $::env(SDC): $message"
  }
  # Propagate the clocks first, because estimate_parasitics leaves out the nets of an ideal clock
  set_propagated_clock [all_clocks]
  set parasitics $::env(PARASITICS)
  if {$parasitics eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]
  } elseif {![file exists $parasitics]} {
    fail_run "no parasitics $parasitics"
  } else {
    read_spef $parasitics
  }

  # Fail on a loaded clock net that the parasitics leave out, because its arrival would come without wires
  if {$parasitics ne "estimate"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set log [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $log]} {
      fail_run "no count of unannotated drivers in: [string range $log 0 200]"
    }
    set missing {}
    foreach line [split $log "\n"] {
      if {[regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || ![sta::is_clock $pin]} {
          continue
        }
        set loads 0
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
          if {[[$pins next] is_load]} {
            incr loads
          }
        }
        $pins finish
        if {$loads} {
          lappend missing $name
        }
      }
    }
    if {[llength $missing]} {
      judge taps 0 "[llength $missing] clock drivers without parasitics in $parasitics ([lrange $missing 0 4])"
    }
  }

  set arrivals {}
  foreach inst $macros {
    set name [$inst getName]
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      judge taps 0 "partition $name has no connected clk pin"
      continue
    }

    # A tap fed straight from the port has no tree to judge
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      judge taps 0 "the clock of $name comes from the port, with no tree"
      continue
    }
    set pin [get_pins $name/clk]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      judge taps 0 "no clock arrival at $name/clk ($late, $early)"
      continue
    }
    puts [format "targets: %s tap %s/clk at %.1f ps late, %.1f ps early (driver %s), %s corner" $level $name \
      $late $early [[$driver getInst] getName] $corner]
    lappend arrivals [list $late $name]
  }
  if {[llength $arrivals] != [llength $macros] || ![llength $arrivals]} {
    judge taps 0 "[llength $arrivals] of [llength $macros] partition clock pins timed"
  } else {
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] first first_name
    lassign [lindex $arrivals end] last last_name
    set spread [expr {$last - $first}]
    judge taps [expr {$spread <= 20.0}] \
      [format "spread %.1f ps (%s %.1f to %s %.1f ps) at the %s corner, bound at most 20 ps" $spread \
        $first_name $first $last_name $last $corner]
  }
}

if {$failures} {
  puts "targets: $level FAIL ($failures failed)"
  exit 1
}
puts "targets: $level PASS"
