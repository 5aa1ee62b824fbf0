# slack and arrival at the ports
# Every data port is given a delay of 0 from its own clock, because the
# timing view's arcs count from the clock pin. The resets are left out, since
# they are bounded by a maximum delay and not timed against a clock.
proc port_clock {name} {
  if {[string match ring_* $name] || $name in {scan_in[15] scan_out[15]}} {
    return ring_clk
  }
  return clk
}

proc port_figure {paths property pick} {
  set figures {}
  foreach path $paths {
    if {$property eq "slack"} {
      lappend figures [get_property $path slack]
    } else {
      lappend figures [get_property [lindex [get_property $path points] end] arrival]
    }
  }
  if {$figures eq ""} {
    return none
  }
  return [format %.2f [tcl::mathfunc::$pick {*}$figures]]
}

proc report_port_figures {channel} {
  set skipped {clk ring_clk rst_n ring_rst_n}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name ni $skipped} {
      lappend inputs $port
      set_input_delay 0 -clock [port_clock $name] $port
    }
  }
  set outputs [all_outputs]
  foreach port $outputs {
    set_output_delay 0 -clock [port_clock [get_name $port]] $port
  }

  foreach port $inputs {
    set setup [port_figure [find_timing_paths -from $port -path_delay max -group_path_count 1] slack min]
    set hold [port_figure [find_timing_paths -from $port -path_delay min -group_path_count 1] slack min]
    puts $channel "input [get_name $port] $setup $hold"
  }
  foreach port $outputs {
    set latest [port_figure [find_timing_paths -to $port -path_delay max -group_path_count 1] arrival max]
    set earliest [port_figure [find_timing_paths -to $port -path_delay min -group_path_count 1] arrival min]
    puts $channel "output [get_name $port] $latest $earliest"
  }
}
