# Each view is loaded in a session of its own, because every view holds a cell named btb.
if {![info exists ::env(CHECK_LIB)]} {
  set figures {}
  set failed 0
  foreach lib $::env(CHECK_LIBS) {
    set ::env(CHECK_LIB) $lib
    set log [file join $::env(CHECK_DIR) [file rootname [file tail $lib]].log]
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] >& $log}]} {
      puts "$lib: session failed, see $log"
      set failed 1
    }
    set found 0
    set warnings 0
    foreach line [split [read [set file [open $log]]] \n] {
      if {[regexp {^(Warning|Error)} $line]} {
        incr warnings
      }
      if {[string match "clock_to_output *" $line]} {
        lassign $line -> name latest earliest
        dict set figures $name [list $latest $earliest]
        puts [format "%-16s clock to output %7.1f ps latest, %7.1f ps earliest" $name $latest $earliest]
        set found 1
      }
    }
    close $file
    puts [format "%-16s %d warnings or errors while loading and timing" [file rootname [file tail $lib]] $warnings]
    if {!$found} {
      puts "$lib: no figures in $log"
      set failed 1
    }
  }

  # a faster corner must give an earlier output in every mode
  foreach {slow fast} {SS TT SS FF TT FF} {
    foreach name [dict keys $figures *_$slow] {
      set other [string range $name 0 end-2]$fast
      if {![dict exists $figures $other]} {
        continue
      }
      lassign [dict get $figures $name] slow_latest slow_earliest
      lassign [dict get $figures $other] fast_latest fast_earliest
      if {$fast_latest >= $slow_latest || $fast_earliest >= $slow_earliest} {
        puts "$other is not faster than $name"
        set failed 1
      }
    }
  }
  unset ::env(CHECK_LIB)
  exit $failed
}

# one view
set lib $::env(CHECK_LIB)
read_liberty $lib
set name [file rootname [file tail $lib]]
set cell [lindex [get_lib_cells $name/btb] 0]

# a top that holds the block alone, with every port brought out
set ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set range ""
  if {[$port is_bus]} {
    regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range
  }
  lappend ports [list [get_name $port] $direction $range]
}
$iterator finish

set wrapper [file join $::env(CHECK_DIR) $name.top.v]
set file [open $wrapper w]
puts $file "module top ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port port_name direction range
  puts $file "  $direction $range $port_name;"
}
puts $file "  btb u_btb ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design top

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# With ideal clocks the timer takes the block's own tree latency back out of its arcs.
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]
set clocked_outputs [get_ports {fetch_ready pred_* upd_ready}]
set_output_delay 0 -clock clk $clocked_outputs

set latest 0.0
foreach path [find_timing_paths -path_delay max -to $clocked_outputs -group_path_count 1000 -endpoint_path_count 1] {
  set latest [expr {max($latest, [get_property [lindex [get_property $path points] end] arrival])}]
}
set earliest 1e9
foreach path [find_timing_paths -path_delay min -to $clocked_outputs -group_path_count 1000 -endpoint_path_count 1] {
  set earliest [expr {min($earliest, [get_property [lindex [get_property $path points] end] arrival])}]
}
report_checks -path_delay max -to $clocked_outputs
report_checks -path_delay min -to $clocked_outputs
puts "clock_to_output $name $latest $earliest"
