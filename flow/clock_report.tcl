source [file join [file dirname [info script]] settings.tcl]

set report_dir [file join $build_dir reports clocks]
file mkdir $report_dir

# Each mode and corner is measured in a session of its own, as sign-off does, because
# a mode's constraints cannot be taken back and several corners in one session mix latencies.
if {![info exists ::env(CLOCK_SCENE)]} {
  proc finish_session {log channel} {
    global rows memory_rows delayed_rows failed
    if {$channel ne "" && [catch {close $channel}]} {
      puts "clock report: session failed, see $log"
      set failed 1
    }
    set file [open $log]
    set text [read $file]
    close $file
    set found 0
    foreach line [split $text \n] {
      if {[string match "clock_figures *" $line]} {
        lappend rows [lrange $line 1 end]
        set found 1
      } elseif {[string match "memory_figures *" $line]} {
        lappend memory_rows [lrange $line 1 end]
      } elseif {[string match "delayed_figures *" $line]} {
        lappend delayed_rows [lrange $line 1 end]
      }
    }
    if {!$found} {
      puts "clock report: no figures in $log"
      set failed 1
    }
  }

  # sessions, a few at a time
  # CLOCK_REPORT_REJUDGE=1 runs no session and judges the logs of the last run
  # again, so that the verdict can be tried on another pending list.
  set rows {}
  set memory_rows {}
  set delayed_rows {}
  set failed 0
  set jobs [setting CLOCK_REPORT_JOBS 3]
  set rejudge [setting CLOCK_REPORT_REJUDGE 0]
  set running {}
  foreach mode $clock_report_modes {
    foreach corner $clock_report_corners {
      if {[llength $running] >= 2 * $jobs} {
        set running [lassign $running log channel]
        finish_session $log $channel
      }
      set log [file join $report_dir $mode.$corner.log]
      if {$rejudge} {
        if {![file exists $log]} {
          puts "clock report: no log $log to judge again"
          set failed 1
          continue
        }
        lappend running $log ""
        continue
      }
      set ::env(CLOCK_SCENE) "$mode $corner"
      lappend running $log [open "|[list [info nameofexecutable] -exit -no_splash [info script]] >& $log" w]
    }
  }
  catch {unset ::env(CLOCK_SCENE)}
  foreach {log channel} $running {
    finish_session $log $channel
  }

  # A skew over the limit passes only where the pending list has a row under
  # the check's own key, the level's make target (for example
  # eco3-clock-report), that gives the worst figure of the run in ps, to 0.1 ps,
  # in its reason.
  set key [setting CLOCK_REPORT_KEY ""]
  set pending_file [setting CLOCK_REPORT_PENDING signoff/pending]
  set listed_skew ""
  if {$key eq ""} {
    puts "clock report: CLOCK_REPORT_KEY names no key"
    set failed 1
  } elseif {![file exists $pending_file]} {
    puts "clock report: no pending list $pending_file"
    set failed 1
  } else {
    set file [open $pending_file]
    foreach line [split [read $file] \n] {
      set line [string trim $line]
      if {[lindex [split $line] 0] eq $key} {
        set listed_skew [string trim [string range $line [string length $key] end]]
      }
    }
    close $file
  }

  # the worst skew over the limit, and whether the pending list names it
  set worst_skew ""
  foreach row $rows {
    set skew [lindex $row 10]
    if {[string is double -strict $skew] && $skew > $skew_limit && ($worst_skew eq "" || $skew > $worst_skew)} {
      set worst_skew $skew
    }
  }
  set skew_listed 0
  if {$worst_skew ne "" && $listed_skew ne ""} {
    set figure [format %.1f $worst_skew]
    if {[regexp "(^|\[^0-9.\])[string map {. \\.} $figure] ps" $listed_skew]} {
      set skew_listed 1
    } else {
      puts "clock report: the pending row $key does not give this run's worst skew, $figure ps"
    }
  } elseif {$worst_skew eq "" && $listed_skew ne ""} {
    puts "clock report: the pending row $key lists a skew miss that this run does not have"
    set failed 1
  }

  # Every sink of a clock counts: its registers, the held words among them, and
  # the memories' clock pins. The register-only figures are given beside them.
  set table [open [file join $report_dir clocks.txt] w]
  set header [format "%-6s %-3s %-9s %9s %10s %8s %9s %11s %6s %10s %8s  %s" mode corner clock registers insertion skew \
    "port regs" "port offset" sinks "insertion" "skew" verdict]
  foreach channel [list stdout $table] {
    puts $channel [format "%-6s %-3s %-9s %9s %10s %8s %9s %11s %6s %10s %8s" "" "" "" "" "registers" "" "" "" "" "all sinks" ""]
    puts $channel $header
  }
  foreach row $rows {
    lassign $row mode corner clock count register_insertion register_skew port_count port_offset unclocked \
      insertion skew sinks
    set over {}
    if {$unclocked > 0} {
      lappend over "$unclocked registers unclocked"
    }
    if {![string is double -strict $skew] || ![string is double -strict $insertion]} {
      lappend over "sinks unclocked"
      set skew 0.0
      set insertion 0.0
    }
    if {$insertion > $insertion_limit} {
      lappend over insertion
    }
    if {$skew > $skew_limit && !$skew_listed} {
      lappend over skew
    }
    if {$port_count == 0} {
      lappend over "no port registers"
    } elseif {$port_offset > $port_register_window} {
      lappend over "port offset"
    }
    if {[llength $over] > 0} {
      set failed 1
      set verdict "over: [join $over {, }]"
    } elseif {$skew > $skew_limit} {
      set verdict "skew over the limit, listed in $pending_file"
    } else {
      set verdict ok
    }
    set line [format "%-6s %-6s %-9s %9d %10.1f %8.1f %9d %11s %6d %10.1f %8.1f  %s" $mode $corner $clock $count \
      $register_insertion $register_skew $port_count [expr {$port_count > 0 ? [format %.1f $port_offset] : "-"}] \
      $sinks $insertion $skew $verdict]
    foreach channel [list stdout $table] {
      puts $channel $line
    }
  }
  foreach channel [list stdout $table] {
    puts $channel [format "limits: insertion %d ps and skew %d ps over all sinks, port registers within %d ps of the mean" \
      $insertion_limit $skew_limit $port_register_window]
    if {$listed_skew ne ""} {
      puts $channel "pending $key $listed_skew"
    }
  }
  foreach row $delayed_rows {
    lassign $row mode corner clock count low high
    foreach channel [list stdout $table] {
      puts $channel [format "%-6s %-6s %-9s %9d held-word registers clocked %.1f to %.1f ps from the mean" \
        $mode $corner $clock $count $low $high]
    }
  }
  close $table

  # memory clock pins against the register mean of clk, one column a corner
  set offsets {}
  set means {}
  set instances {}
  foreach row $memory_rows {
    lassign $row mode corner instance arrival mean
    if {[string is double -strict $arrival]} {
      dict set offsets $mode $instance $corner [format %.1f [expr {$arrival - $mean}]]
    } else {
      dict set offsets $mode $instance $corner $arrival
      set failed 1
    }
    dict set means $mode $corner [format %.1f $mean]
    if {$instance ni $instances} {
      lappend instances $instance
    }
  }
  set table [open [file join $report_dir memories.txt] w]
  foreach mode $clock_report_modes {
    set line [format "%-44s" "$mode: memory clock from the register mean"]
    foreach corner $clock_report_corners {
      append line [format " %7s" $corner]
    }
    set lines [list $line]
    foreach instance [lsort -dictionary $instances] {
      set line [format "%-44s" $instance]
      foreach corner $clock_report_corners {
        if {[dict exists $offsets $mode $instance $corner]} {
          append line [format " %7s" [dict get $offsets $mode $instance $corner]]
        } else {
          append line [format " %7s" -]
          set failed 1
        }
      }
      lappend lines $line
    }
    set line [format "%-44s" "register mean of clk"]
    foreach corner $clock_report_corners {
      append line [format " %7s" [expr {[dict exists $means $mode $corner] ? [dict get $means $mode $corner] : "-"}]]
    }
    lappend lines $line
    foreach channel [list stdout $table] {
      puts $channel [join $lines \n]
    }
  }
  close $table
  if {[llength $instances] == 0} {
    puts "clock report: no memory clock pins measured"
    set failed 1
  }
  exit $failed
}

# one mode at one corner
lassign $::env(CLOCK_SCENE) mode corner
load_corner_libraries [list $corner]
read_def [stage_file final def]
read_spef [stage_file final spef]
set ::clock_tree_built 1
# the level's own constraints, from the folder of its functional SDC
read_sdc [file join [file dirname $sdc_func] btb_$mode.sdc]

# The timer passes no rising edge through a clock gate whose test enable is held at 1,
# although the gate is open then, so in shift the enable is freed to reach the registers behind it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_enable]
}

# registers one stage from a port
# Only paths launched by a clock count, so the reset synchronizers, whose ports
# are bounded without one, are left out as in sign-off. A clock gate whose enable
# is on a port path is listed with its own arrival, and the registers behind it
# count only when a port path of their own ends at them, as in sign-off.
proc path_clock {path side} {
  set clock [get_property $path ${side}_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

set port_registers {}
set port_gates {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] || [path_clock $path startpoint] eq ""} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set source "from [get_full_name [get_property $path startpoint]]"
  if {[string match ICG* [get_property $cell ref_name]]} {
    dict set port_gates $name [list $cell [path_clock $path endpoint] $source]
  } else {
    dict set port_registers $name $source
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] "to [get_full_name [get_property $path endpoint]]"
  }
}

# Latency is taken midway between the early and the late arrival of the rising edge.
# Memories and clock gates are no registers of the tree.
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers behind the delay buffers of the held words are clocked late on purpose.
# They count in insertion and skew like the others, and their offset is listed too.
set delayed [dict create]
set nets {}
foreach cell [get_cells -quiet clkbuf_held*] {
  lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[get_property $pin is_clock]} {
      dict set delayed [get_full_name $cell] 1
    }
  }
}

set memory_cells {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    lappend memory_cells $cell
  }
}

set listing [open [file join $report_dir port_registers.$mode.$corner.txt] w]
set means {}
foreach clock {clk ring_clk} {
  set latencies {}
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $macro_masters || [string match ICG* $master]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    dict set latencies [get_full_name $cell] $arrival
  }
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  set late {}
  dict for {name latency} $latencies {
    if {[dict exists $delayed $name]} {
      lappend late [expr {$latency - $mean}]
    }
  }
  set insertion [tcl::mathfunc::max {*}$values]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
  if {[llength $late] > 0} {
    puts [format "delayed_figures %s %s %s %d %.1f %.1f" $mode $corner $clock [llength $late] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  }
  set port_count 0
  set port_offset 0.0
  set worst ""
  dict for {name latency} $latencies {
    if {[dict exists $port_registers $name]} {
      incr port_count
      puts $listing [format "%-9s %8.1f %-60s %s" $clock [expr {$latency - $mean}] $name [dict get $port_registers $name]]
      if {abs($latency - $mean) > $port_offset} {
        set port_offset [expr {abs($latency - $mean)}]
        set worst $name
      }
    }
  }
  # every sink: the registers and, of clk, the memories' clock pins
  set sinks $values
  set memory_unclocked 0
  foreach cell $memory_cells {
    set pin [get_pins -of_objects $cell -filter "name == clk"]
    if {$clock ni [lmap c [get_property $pin clocks] {get_name $c}]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      incr memory_unclocked
    } else {
      lappend sinks $arrival
    }
  }
  set all_insertion [tcl::mathfunc::max {*}$sinks]
  set all_skew [expr {$all_insertion - [tcl::mathfunc::min {*}$sinks]}]
  if {$memory_unclocked > 0} {
    set all_insertion unclocked
    set all_skew unclocked
  }
  puts "clock_figures $mode $corner $clock [llength $values] $insertion $skew $port_count $port_offset $unclocked $all_insertion $all_skew [llength $sinks]"
  puts [format "%s: mean %.1f ps, worst port register %s" $clock $mean $worst]
}
dict for {name entry} $port_gates {
  lassign $entry cell clock source
  set arrival [clock_arrival [get_pins -of_objects $cell -filter "name == CLK"]]
  if {$arrival eq "" || ![dict exists $means $clock]} {
    set arrival unclocked
  } else {
    set arrival [format %.1f [expr {$arrival - [dict get $means $clock]}]]
  }
  puts $listing [format "%-9s %8s %-60s %s, clock gate, not counted" $clock $arrival $name $source]
}
close $listing

# memory clock pins
# The memories hang above the leaf level on purpose; their arrival is listed
# against the register mean, and counts in the skew of clk above.
foreach master $macro_masters {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    set pin [get_pins -of_objects $cell -filter "name == clk"]
    set arrival unclocked
    if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}] && [clock_arrival $pin] ne ""} {
      set arrival [clock_arrival $pin]
    }
    puts "memory_figures $mode $corner [get_full_name $cell] $arrival [dict get $means clk]"
  }
}
