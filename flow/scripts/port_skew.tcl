# Useful skew at the early ends of input-port paths
# An input's budget counts from the mean clock arrival at the registers, so a register or clock
# gate that the tree clocks well before that mean loses the difference from its input path. Each
# step delays the clock pin of every endpoint of an input-port path under the margin by one buffer,
# placed at its register, and times the tree again.
set port_skews 0
proc delay_early_port_endpoints {margin steps buffer} {
  set inserted 0
  for {set step 0} {$step < $steps} {incr step} {
    estimate_parasitics -placement
    set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set clock_pins {}
    foreach path $paths {
      set endpoint [get_property [lindex [get_property $path points] end] pin]
      set name [get_full_name $endpoint]
      set slash [string last / $name]
      if {$slash < 0} {
        continue
      }
      set clock_pin [sta::find_pin "[string range $name 0 [expr {$slash - 1}]]/CLK"]
      if {$clock_pin eq "NULL" || $clock_pin eq ""} {
        continue
      }
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
    if {![dict size $clock_pins]} {
      break
    }
    dict for {name clock_pin} $clock_pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
      lassign [$inst getLocation] x y
      insert_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin -buffer_cell $buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_skew_$::port_skews \
        -net_name port_skew_net_$::port_skews
      incr ::port_skews
      incr inserted
    }
    puts "cts: step $step delayed [dict size $clock_pins] clock pins of port-path endpoints under $margin ps"
  }
  return $inserted
}
