# Top clock tree figures

# Latest rising arrival of clk at a pin at one corner, in ps
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner && [lindex [$path tag] 3] eq "clk"} {
      set time [sta::time_sta_ui [$path arrival]]
      set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "tree: no arrival of clk at $pin at the $corner corner"
  }
  return $arrival
}

# Clock pin of every partition, found as the block pin that clk reaches
proc partition_clock_pins {} {
  sta::worst_slack_cmd max
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [sta::is_clock $pin]} {
        dict set found [$inst getName] [get_full_name $pin]
      }
    }
  }
  return $found
}

# Shortest and longest clock path inside a partition, from the tree arcs of its timing model. A view
# written before the partition's own tree has a shortest path of 0 ps and no usable latency.
proc model_latency {partition corner} {
  set path $::build_dir/$partition/${partition}_$corner.lib
  set channel [open $path]
  set text [read $channel]
  close $channel
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "tree: $path has no ${kind}_clock_tree_path arc"
    }
    lappend found $value
  }
  return $found
}

# Arrival at each partition's clock pin and the shortest and longest path behind it
proc partition_latencies {corner} {
  set found {}
  dict for {name pin} [partition_clock_pins] {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    dict set found $name [list [clock_arrival $pin $corner] {*}[model_latency $master $corner]]
  }
  return $found
}

# Partitions whose views carry no clock tree
proc views_without_tree {} {
  set found {}
  dict for {name figures} [partition_latencies slow] {
    if {[lindex $figures 1] <= 0.0} {
      lappend found $name
    }
  }
  return $found
}

# Mean flop arrival over the partitions, each taken at its tap plus the midpoint of its model's paths.
# A partition whose view has no tree counts at its tap.
proc partition_arrival {corner} {
  set total 0.0
  set latencies [partition_latencies $corner]
  dict for {name figures} $latencies {
    lassign $figures tap shortest longest
    if {$shortest > 0.0} {
      set tap [expr {$tap + ($shortest + $longest) / 2}]
    }
    set total [expr {$total + $tap}]
  }
  return [expr {$total / [dict size $latencies]}]
}

# Latest arrival at every top register of clk, at one corner
proc register_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend arrivals [clock_arrival [get_full_name $pin] $corner]
    }
  }
  return $arrivals
}

# Tap spread, the top's registers against the partitions, insertion delay and flop skew across the levels
proc tree_figures {} {
  set lines {}
  foreach corner {slow fast} {
    set latencies [partition_latencies $corner]
    set taps [lmap figures [dict values $latencies] {lindex $figures 0}]
    set early [tcl::mathfunc::min {*}$taps]
    set late [tcl::mathfunc::max {*}$taps]
    lappend lines [format "%s tap arrival %.1f to %.1f ps, spread %.1f ps" $corner $early $late [expr {$late - $early}]]
    set registers [register_arrivals $corner]
    set top_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set partitions [partition_arrival $corner]
    lappend lines [format "%s top register arrival %.1f to %.1f ps, mean %.1f ps, %.1f ps from the partitions' mean of %.1f ps" \
      $corner [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $top_mean \
      [expr {$top_mean - $partitions}] $partitions]
    set untimed [views_without_tree]
    if {[llength $untimed]} {
      lappend lines "$corner flop arrival across the levels not known, no clock tree in the views of [join $untimed {, }]"
      continue
    }
    set firsts [lmap figures [dict values $latencies] {expr {[lindex $figures 0] + [lindex $figures 1]}}]
    set lasts [lmap figures [dict values $latencies] {expr {[lindex $figures 0] + [lindex $figures 2]}}]
    set first [tcl::mathfunc::min {*}$firsts {*}$registers]
    set last [tcl::mathfunc::max {*}$lasts {*}$registers]
    lappend lines [format "%s flop arrival across the levels %.1f to %.1f ps (insertion %.1f ps, skew %.1f ps)" \
      $corner $first $last $last [expr {$last - $first}]]
  }
  return $lines
}
