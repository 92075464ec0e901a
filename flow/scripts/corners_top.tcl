# Two-corner session at the top

# setup.tcl reads each partition view without naming a corner, which a session with two corners
# refuses (STA-0103). The session is therefore opened under another level name, and the top's own
# name, layers and partition views are set after it.
set ::env(LEVEL) cda_top_corners
source [file join [file dirname [info script]] corners.tcl]
set level cda_top
set ::env(LEVEL) $level
set top_routing_layer M7

# Read the partition views, each corner's timing model into its own corner
foreach partition $partitions {
  read_lef $build_dir/$partition/$partition.lef
  foreach corner {slow fast} {
    read_liberty -corner $corner $build_dir/$partition/${partition}_$corner.lib
  }
}
