# Each view is loaded in a session of its own, because every view holds a cell named btb.
if {![info exists ::env(CHECK_LIB)]} {
  set figures {}
  set failed 0
  foreach lib $::env(CHECK_LIBS) {
    set ::env(CHECK_LIB) $lib
    set log [file join $::env(CHECK_DIR) [file rootname [file tail $lib]].log]
    file delete [file join $::env(CHECK_DIR) [file rootname [file tail $lib]].ports.txt]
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

  # each port's slack and arrival against the block's own, in the same mode and corner
  # Figures agree within 1 ps or 0.2%, whichever is larger.
  foreach lib $::env(CHECK_LIBS) {
    set name [file rootname [file tail $lib]]
    set tables {}
    foreach kind {reference ports} {
      set path [file join $::env(CHECK_DIR) $name.$kind.txt]
      if {![file exists $path]} {
        puts "$name: $path is missing"
        set failed 1
        continue
      }
      set channel [open $path]
      foreach line [split [string trim [read $channel]] \n] {
        dict set tables $kind [lindex $line 1] $line
      }
      close $channel
    }
    if {[dict size $tables] != 2} {
      continue
    }
    set compared 0
    set worst 0.0
    set misses 0
    foreach port [lsort -unique [concat [dict keys [dict get $tables reference]] [dict keys [dict get $tables ports]]]] {
      if {![dict exists $tables reference $port] || ![dict exists $tables ports $port]} {
        puts "$name $port: only one of the block and the view times it"
        incr misses
        continue
      }
      set block [dict get $tables reference $port]
      set view [dict get $tables ports $port]
      foreach index {2 3} label {late early} {
        set expected [lindex $block $index]
        set found [lindex $view $index]
        if {$expected eq "none" || $found eq "none"} {
          if {$expected ne $found} {
            puts "$name [lindex $block 0] $port $label: block $expected, view $found"
            incr misses
          }
          continue
        }
        incr compared
        set difference [expr {abs($found - $expected)}]
        set worst [expr {max($worst, $difference)}]
        if {$difference > max(1.0, 0.002 * abs($expected))} {
          puts "$name [lindex $block 0] $port $label: block $expected ps, view $found ps"
          incr misses
        }
      }
    }
    puts [format "%-16s %d port figures against the block, worst difference %.2f ps, %d misses" $name $compared $worst $misses]
    if {$misses || !$compared} {
      set failed 1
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

# clocks, margins and on-chip variation as the view was written
# The arcs carry no derate, so the block's own 5% each way is applied to them
# here, as the top must do. The memories' extra derate is inside the arcs.
set channel [open [file rootname $lib].sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty) } $line]
      || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
    eval $line
  }
}
close $channel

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

source [file join [file dirname [info script]] handoff_ports.tcl]
set channel [open [file join $::env(CHECK_DIR) $name.ports.txt] w]
report_port_figures $channel
close $channel
