source [file join [file dirname [info script]] settings.tcl]

set report_dir [file join $build_dir reports clocks]
file mkdir $report_dir

# Each mode and corner is measured in a session of its own, as sign-off does, because
# a mode's constraints cannot be taken back and several corners in one session mix latencies.
if {![info exists ::env(CLOCK_SCENE)]} {
  set sessions {}
  foreach mode $clock_report_modes {
    foreach corner $clock_report_corners {
      set log [file join $report_dir $mode.$corner.log]
      set ::env(CLOCK_SCENE) "$mode $corner"
      lappend sessions $log [open "|[list [info nameofexecutable] -exit -no_splash [info script]] >& $log" w]
    }
  }
  unset ::env(CLOCK_SCENE)

  set rows {}
  set failed 0
  foreach {log channel} $sessions {
    if {[catch {close $channel}]} {
      puts "clock report: session failed, see $log"
      set failed 1
    }
    set text [read [set file [open $log]]]
    close $file
    set found 0
    foreach line [split $text \n] {
      if {[string match "clock_figures *" $line]} {
        lappend rows [lrange $line 1 end]
        set found 1
      }
    }
    if {!$found} {
      puts "clock report: no figures in $log"
      set failed 1
    }
  }

  set table [open [file join $report_dir clocks.txt] w]
  set header [format "%-6s %-3s %-9s %9s %10s %8s %9s %11s  %s" mode corner clock registers insertion skew "port regs" "port offset" verdict]
  foreach channel [list stdout $table] {
    puts $channel $header
  }
  foreach row $rows {
    lassign $row mode corner clock count insertion skew port_count port_offset unclocked
    set over {}
    if {$unclocked > 0} {
      lappend over "$unclocked registers unclocked"
    }
    if {$insertion > $insertion_limit} {
      lappend over insertion
    }
    if {$skew > $skew_limit} {
      lappend over skew
    }
    if {$port_count > 0 && $port_offset > $port_register_window} {
      lappend over "port offset"
    }
    if {[llength $over] > 0} {
      set failed 1
      set verdict "over: [join $over {, }]"
    } else {
      set verdict ok
    }
    set line [format "%-6s %-6s %-9s %9d %10.1f %8.1f %9d %11s  %s" $mode $corner $clock $count $insertion $skew \
      $port_count [expr {$port_count > 0 ? [format %.1f $port_offset] : "-"}] $verdict]
    foreach channel [list stdout $table] {
      puts $channel $line
    }
  }
  foreach channel [list stdout $table] {
    puts $channel [format "limits: insertion %d ps, skew %d ps, port registers within %d ps of the mean" \
      $insertion_limit $skew_limit $port_register_window]
  }
  close $table
  exit $failed
}

# one mode at one corner
lassign $::env(CLOCK_SCENE) mode corner
load_corner_libraries [list $corner]
read_def [stage_file final def]
read_spef [stage_file final spef]
set ::clock_tree_built 1
read_sdc [file join $root constraints btb_$mode.sdc]

# The timer passes no rising edge through a clock gate whose test enable is held at 1,
# although the gate is open then, so in shift the enable is freed to reach the registers behind it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_enable]
}

# registers on the fetch, prediction and update ports
# A path that ends at a clock gate's enable counts for every register behind that gate.
proc gated_registers {gate} {
  set found {}
  set pins [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $pins] > 0} {
    set pins [lassign $pins pin]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend found [get_full_name $cell]
      }
    }
  }
  return $found
}

set port_registers {}
set inputs [get_ports -filter "direction == input" {fetch_* upd_*}]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    foreach name [gated_registers $cell] {
      dict set port_registers $name 1
    }
  } else {
    dict set port_registers [get_full_name $cell] 1
  }
}
set outputs [get_ports -filter "direction == output" {fetch_* pred_* upd_*}]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Latency is taken midway between the early and the late arrival of the rising edge.
# Memories and clock gates are no registers of the tree.
foreach clock {clk ring_clk} {
  set latencies {}
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $macro_masters || [string match ICG* $master]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      incr unclocked
      continue
    }
    dict set latencies [get_full_name $cell] [expr {($early + $late) / 2.0}]
  }
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set insertion [tcl::mathfunc::max {*}$values]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
  set port_count 0
  set port_offset 0.0
  set worst ""
  dict for {name latency} $latencies {
    if {[dict exists $port_registers $name]} {
      incr port_count
      if {abs($latency - $mean) > $port_offset} {
        set port_offset [expr {abs($latency - $mean)}]
        set worst $name
      }
    }
  }
  puts "clock_figures $mode $corner $clock [llength $values] $insertion $skew $port_count $port_offset $unclocked"
  puts [format "%s: mean %.1f ps, worst port register %s" $clock $mean $worst]
}
