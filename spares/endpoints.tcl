source [file join [file dirname [info script]] .. flow settings.tcl]

# setup endpoints at SS whose slack lies below each kind's delay at its radius
set ::clock_tree_built 1
set_thread_count $threads
load_corner_libraries SS
read_db [stage_file final]
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
read_sdc $sdc_func
read_spef [stage_file final spef]
source [setting SPARE_PLAN_TCL [file join $build_dir plan.tcl]]

set label [setting ENDPOINT_LABEL [file tail $sdc_func]]
set total [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]
puts [format "endpoints %s: worst setup %.1f ps, %d endpoints" $label \
  [sta::time_sta_ui [sta::worst_slack_scene [lindex [get_scenes SS] 0] max]] $total]
dict for {kind entry} $spare_kinds {
  set paths [find_timing_paths -path_delay max -slack_max [dict get $entry delay] -group_path_count 1000000 -endpoint_path_count 1]
  puts [format "endpoints %s: %s %s at %.1f um, %.1f ps, %d endpoints below" $label $kind [dict get $entry cell] \
    [dict get $entry radius] [dict get $entry delay] [llength $paths]]
}

# the endpoints that some gate kind cannot serve at its radius
set gate_delay 0.0
dict for {kind entry} $spare_kinds {
  if {![string match SDF* [dict get $entry cell]]} {
    set gate_delay [expr {max($gate_delay, [dict get $entry delay])}]
  }
}
foreach path [find_timing_paths -path_delay max -slack_max $gate_delay -group_path_count 1000 -endpoint_path_count 1] {
  puts [format "endpoints %s: below %.1f ps: %s slack %.1f ps, from %s" $label $gate_delay \
    [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
