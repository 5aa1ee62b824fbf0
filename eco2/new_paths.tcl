source [file join [file dirname [info script]] .. flow settings.tcl]

set run_dir [setting NEW_PATHS_RUN ""]
set corner [setting NEW_PATHS_CORNER SS]
set def [file join $run_dir layout final.def]
set spef [file join $run_dir parasitics $corner.spef]
foreach file [list $def $spef $sdc_func] {
  if {![file exists $file]} {
    error "new paths: $file is missing"
  }
}

set_thread_count $threads
load_libraries
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_func

# the paths through the new gate, and every path that the clear registers
# start, in the functional mode and with the scan enable free
proc worst {label args} {
  global corner
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "new paths: no $delay path $label"
    }
    set slack [get_property [lindex $ends 0] slack]
    set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    puts [format "new paths %s %s %s %.1f ps at %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $label \
      $slack $endpoint]
  }
}

foreach mode {func free} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_enable]
  } else {
    unset_case_analysis [get_ports scan_enable]
  }
  if {[llength [get_cells -quiet eco2_stall_event_gate]]} {
    worst "$mode through the new gate" -through [get_pins eco2_stall_event_gate/Y]
  }
  worst "$mode from clear_request" -from [get_cells {u_regs.clear_request$_SDFF_PP0_}]
  worst "$mode from clear_active" -from [get_cells {u_update.clear_active$_SDFF_PP1_}]
}
