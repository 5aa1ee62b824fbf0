source [file join [file dirname [info script]] settings.tcl]

set stage [setting CHECK_STAGE global_place]
set_thread_count $threads
load_libraries
read_db [stage_file $stage]

set report_dir [file join $build_dir reports]
file mkdir $report_dir
set failures {}

# constraints that match nothing
set sdc_log [file join $report_dir $stage.sdc.log]
log_begin $sdc_log
read_sdc $sdc_func
log_end
set log [open $sdc_log]
set unmatched 0
foreach line [split [read $log] \n] {
  if {[regexp {\[WARNING STA-[0-9]+\].*(not found|matches nothing|does nothing|is empty)} $line]} {
    puts "check: $line"
    incr unmatched
  }
}
close $log
if {$unmatched > 0} {
  lappend failures "$unmatched constraints match nothing"
}

# endpoints without a check, registers without a clock
source [file join $platform_dir setRC.tcl]
set setup_report [file join $report_dir $stage.check_setup.txt]
check_setup -verbose > $setup_report
set report [open $setup_report]
set section ""
set open_endpoints 0
foreach line [split [read $report] \n] {
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*)\.$} $line -> count what]} {
    set section $what
    if {[string match unclocked* $what] && $count > 0} {
      lappend failures "$count $what"
    }
    continue
  }
  # check_setup also lists pins that only a set_max_delay from an input port times, so each is confirmed
  if {[string match unconstrained* $section] && [regexp {^\s+(\S.*)$} $line -> endpoint]} {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      set pin [get_ports -quiet $endpoint]
    }
    if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      puts "check: no timing check on $endpoint"
      incr open_endpoints
    }
  }
}
close $report
if {$open_endpoints > 0} {
  lappend failures "$open_endpoints unconstrained endpoints"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_grid [dbu 0.048]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $macro_grid != 0 || [$box yMin] % $macro_grid != 0} {
    lappend failures "macro $name is off the track grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins unconnected"
}
# cells before legalization sit off the rails, so only the grid and macros count then
set grid_options {}
if {$stage ne "place"} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file [file join $report_dir $stage.$net.grid.rpt]} message]} {
    lappend failures "grid of $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check failed: $failure"
  }
  exit 1
}
puts "check: $stage passes"
