source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_corner_stage cts
set_dont_use $dont_use_cells
repair_constraints
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# global route
set start [clock seconds]
global_route -congestion_report_file [file join $report_dir congestion.rpt] -verbose
puts [format "route: global route took %d s" [expr {[clock seconds] - $start}]]

estimate_parasitics -global_routing
report_corners "global route before repair"

# repairs on the global routes
set start [clock seconds]
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repaired.rpt]
puts [format "route: repairs took %d s" [expr {[clock seconds] - $start}]]

estimate_parasitics -global_routing
report_corners "global route after repair"
save_stage global_route

# ASAP7 has no antenna rules, so this is a count and not a repair
puts "route: [check_antennas] antenna violations on the global routes"

# detailed route
set start [clock seconds]
detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 1
puts [format "route: detailed route took %d s" [expr {[clock seconds] - $start}]]
set drc_report [open [file join $report_dir route_drc.rpt]]
puts "route: [regexp -all {violation type} [read $drc_report]] violations after detailed route"
close $drc_report

# the database goes out before extraction, which drops the router's patches
save_stage route 1

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners "detailed route"
