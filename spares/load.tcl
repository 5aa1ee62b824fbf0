source [file join [file dirname [info script]] .. flow settings.tcl]

# the spliced layout as the stage database that the final stage fills
set ::clock_tree_built 1
set_thread_count $threads
load_corner_libraries $repair_corners
read_def [file join $build_dir spares spliced.def]

# A DEF holds the supply connections but not the rules that made them, so the
# final stage's global_connect would leave fill and spares off the supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
save_stage eco
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
read_sdc $sdc_func

# timing on the extracted routes, in the ECO report's terms
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners "spares"
set report [open [file join $build_dir reports spares_timing.txt] w]
foreach corner $repair_corners {
  set scene [lindex [get_scenes $corner] 0]
  puts $report [format "after %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $report [format "after failing endpoints setup %d, hold %d" [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
close $report
puts "spares: spliced layout saved"
