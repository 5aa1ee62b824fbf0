source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_corner_stage route
set_dont_use $dont_use_cells
repair_constraints
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# changes
# Each file in ECO_CHANGES is a Tcl script of netlist or placement edits on the routed
# database (new or resized cells, connections, moves), sourced before the repair.
set changes [setting ECO_CHANGES ""]
foreach change $changes {
  puts "eco: change $change"
  source $change
}

# state before the repair
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_state]
set pins_before [net_pins]

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners "eco before repair"
set report [open [file join $report_dir eco.txt] w]
proc report_slack {report label} {
  global repair_corners
  foreach corner $repair_corners {
    set scene [lindex [get_scenes $corner] 0]
    puts $report [format "%s %s setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $report [format "%s failing endpoints setup %d, hold %d" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
puts $report "changes [expr {[llength $changes] ? $changes : "none"}]"
report_slack $report before

# repair on the extracted routes
set start [clock seconds]
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells

# Only new and resized cells are legalized, so that routed neighbours stay where they are.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose cells changed, moved or were added are taken up and routed again
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne $now} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK")} {
      dict set touched [$net getName] 1
    }
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_eco.rpt]
puts [format "eco: %d cells added, %d changed, %d removed; %d nets rerouted; repairs took %d s" \
  $added $changed $removed $rerouted [expr {[clock seconds] - $start}]]

set start [clock seconds]
detailed_route -output_drc [file join $report_dir eco_drc.rpt] -verbose 1
puts [format "eco: detailed route took %d s" [expr {[clock seconds] - $start}]]
set drc_report [open [file join $report_dir eco_drc.rpt]]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "eco: $violations violations after detailed route"
puts $report [format "cells added %d, changed %d, removed %d, nets rerouted %d" $added $changed $removed $rerouted]
puts $report "router violations $violations"

save_stage eco 1

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners "eco after repair"
report_slack $report after
close $report
