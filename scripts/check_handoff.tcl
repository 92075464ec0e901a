# Hand-off views read back
set level $::env(LEVEL)
set dir $::env(HANDOFF_DIR)/$level
set platform $::env(PLATFORM_DIR)
set partitions [expr {$level eq "cda_top" ? {cda_lane cda_conditioner} : {}}]
set corners {slow typical fast}
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "handoff: FAIL: $::level: $text"
}

# Run one reader, failing on an error or on any warning that it gives
proc read_view {command} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 $command} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    fail "[lindex $command 0] [file tail [lindex $command end]]: $message"
    return 0
  }
  foreach line [split $log "\n"] {
    if {[regexp {WARNING|ERROR} $line] && ![regexp {STA-1111|ODB-0394} $line]} {
      fail "[lindex $command 0] [file tail [lindex $command end]]: $line"
      return 0
    }
  }
  return 1
}

# Stop early on a missing view
set views [list $level.gds $level.lef $level.v $level.func.sdc $level.shift.sdc]
foreach corner $corners {
  lappend views ${level}_$corner.lib ${level}_$corner.spef
}
foreach partition $partitions {
  lappend views ../$partition/$partition.lef ../$partition/${partition}_slow.lib
}
foreach view $views {
  if {![file exists $dir/$view] || [file size $dir/$view] == 0} {
    fail "no view $view"
  }
}
if {[llength $failures] > 0} {
  puts "handoff: $level FAIL"
  exit 1
}

# A partition's abstract and timing models must be the files that the top reads
if {$level ne "cda_top"} {
  foreach view [concat [list $level.lef] [lmap corner $corners {format %s_%s.lib $level $corner}]] {
    if {[catch {exec cmp -s $dir/$view $::env(BUILD_DIR)/$level/$view}]} {
      fail "$view differs from $::env(BUILD_DIR)/$level/$view, which the top reads"
    }
  }
}

# Read the kit's views, then the partitions' hand-off views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
source $platform/liberty_suppressions.tcl
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach partition $partitions {
  read_view [list read_lef $dir/../$partition/$partition.lef]
  read_view [list read_liberty $dir/../$partition/${partition}_slow.lib]
}

# Link the netlist and read its parasitics
if {[read_view [list read_verilog $dir/$level.v]] && [read_view [list link_design $level]]} {
  set block [ord::get_db_block]
  puts "handoff: $level netlist links, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
  if {[read_view [list read_spef $dir/${level}_slow.spef]]} {
    puts "handoff: $level parasitics read for [llength [$block getNets]] nets"
  }
  foreach corner {typical fast} {
    if {[catch {exec cmp -s $dir/${level}_slow.spef $dir/${level}_$corner.spef}]} {
      fail "${level}_$corner.spef differs from the slow one, which the one extraction rule set cannot give"
    }
  }
} else {
  puts "handoff: $level FAIL"
  exit 1
}

# Read each mode's constraints, which must match every object they name
foreach mode {func shift} {
  if {[read_view [list read_sdc $dir/$level.$mode.sdc]]} {
    puts "handoff: $level $mode constraints read, clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }]"
  }
}

# Read the abstract, which must carry every signal port of the netlist
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
if {[read_view [list read_lef $dir/$level.lef]]} {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$level.lef has no macro $level"
  } else {
    set pins [lsort [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set size [format "%.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    if {$pins ne $ports} {
      fail "$level.lef has [llength $pins] signal pins against the netlist's [llength $ports] ports"
    } elseif {[$master getType] ne "BLOCK"} {
      fail "$level.lef is of class [$master getType], not BLOCK"
    } else {
      puts "handoff: $level abstract $size, [llength $pins] signal pins as in the netlist"
    }
  }
}

# Read each corner's timing model, which must time the same ports
foreach corner $corners {
  if {[read_view [list read_liberty $dir/${level}_$corner.lib]]} {
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {[llength $cell] != 1} {
      fail "${level}_$corner.lib has no cell $level"
      continue
    }
    set channel [open $dir/${level}_$corner.lib]
    set lib_ports {}
    foreach {match name} [regexp -all -inline {pin\("([^"]+)"\)} [read $channel]] {
      if {$name ni {VDD VSS}} {
        lappend lib_ports $name
      }
    }
    close $channel
    set lib_ports [lsort $lib_ports]
    if {$lib_ports ne $ports} {
      fail "${level}_$corner.lib has [llength $lib_ports] ports against the netlist's [llength $ports]"
    } else {
      puts "handoff: $level $corner timing model, [llength $lib_ports] ports as in the netlist"
    }
  }
}

if {[llength $failures] > 0} {
  puts "handoff: $level FAIL"
  exit 1
}
puts "handoff: $level PASS"
