# Session setup
set_thread_count 4

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $level_dir/reports
set flow_dir [file normalize [file dirname [info script]]/..]
set partitions {cda_lane cda_conditioner}
file mkdir $report_dir

# Highest signal layer: the partitions keep M6 and up for the top
set top_routing_layer [expr {$level eq "cda_top" ? "M7" : "M5"}]

# Fanout bound for repair. A register-file write-data net of 98 pins came out of detailed route at
# 390 ps of slew (r13), so repair splits any net above this.
set max_fanout 32

# Partition supply straps on M5, shared by the grid and the pin placement
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.488

# Read technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read timing views at the session's corner, the slow one unless a partition view asks for another
source $platform/liberty_suppressions.tcl
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read partition views at the top
if {$level eq "cda_top"} {
  foreach partition $partitions {
    read_lef $build_dir/$partition/$partition.lef
    read_liberty $build_dir/$partition/${partition}_$::env(CORNER).lib
  }
}

# Read a stage's database with its parasitics, routing layers and function-mode constraints
proc read_stage {name} {
  read_db $::level_dir/$name
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-$::top_routing_layer -clock M4-$::top_routing_layer
  read_constraints $::flow_dir/sdc/$::level.func.sdc
}

# Read constraints, stopping on any that match nothing
proc read_constraints {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "sdc: $path: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {WARNING STA-[0-9]+.*not found} $line]} {
      error "sdc: $path: $line"
    }
  }
}

# Write a database through a temporary file
proc write_stage {name} {
  set path $::level_dir/$name
  write_db $path.tmp
  file rename -force $path.tmp $path
}
