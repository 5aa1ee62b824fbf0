# Timing ECO of the 1.0 GHz speed grade (release 1.2) on a copy of the routed
# release 1.1 database.
#
# Timed on the extracted routes at SS and FF with the grade's constraints:
#  1. setup: threshold-voltage swaps to faster variants of the same cell, chosen
#     by the timer, on the functional paths (scan_enable held at 0);
#  2. hold: with scan_enable free, so that shift paths count too, hold cells are
#     added where the swaps took hold below its margin; every start cell is
#     held, so hold repair neither resizes nor removes one;
#  3. new cells are legalized into free sites with every start cell locked, and
#     only the nets whose pins changed are routed again.
# Registers, clock gates, the clock tree and the memories are never touched.
# The change list is written to reports/timing_eco_changes.txt.

source [file join [file dirname [info script]] .. flow settings.tcl]

set ::clock_tree_built 1
open_corner_stage route
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# the repair commands, with the options of the place-and-route tool
set hooks [setting GRADE_HOOKS ""]
if {$hooks eq "" || ![file exists $hooks]} {
  error "timing eco: GRADE_HOOKS names no file of repair commands"
}
source $hooks

set setup_margin [setting GRADE_SETUP_MARGIN 150]
set hold_margin [setting GRADE_HOLD_MARGIN $eco_hold_margin]

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# cells that the swaps may use: every flavour of the combinational cells
set_dont_use {SDF* DFF* DHL* DLL* ICG* CKINV* TIE* DECAP* FILLER* TAPCELL*}

# The 1.1 database comes with every 1.0 cell and net marked do-not-touch by the
# functional ECO's edit script; those marks are taken off and set anew here.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# held: registers, clock gates, clock cells and nets, memories
set held_insts 0
set held_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr held_nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        incr held_insts
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|CKINV|BUFx12f|BUFx16f|BUFx24)} [$master getName]]} {
    $inst setDoNotTouch 1
    incr held_insts
  }
}
puts "timing eco: $held_insts cells and $held_nets clock nets held"

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

proc slack_lines {label} {
  global repair_corners
  set lines {}
  foreach corner $repair_corners {
    set scene [lindex [get_scenes $corner] 0]
    lappend lines [format "%s %s setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  lappend lines [format "%s failing endpoints setup %d, hold %d" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  return $lines
}

proc report_slack {out label} {
  foreach line [slack_lines $label] {
    puts $out $line
  }
}

set cells_before [cell_state]
set pins_before [net_pins]

extract_parasitics -ext_model_file $extraction_rules -for_timing
set report [open [file join $report_dir timing_eco.txt] w]
puts $report "setup margin aimed at $setup_margin ps, hold margin $hold_margin ps"
report_slack $report "before, functional"
report_corners "timing eco before"
# the stage's summary in the post-route ECO report's form, scan enable free, is judged by check-eco
set summary [list "changes grade/timing_eco.tcl"]
repair_constraints
lappend summary {*}[slack_lines before]
set_case_analysis 0 [get_ports scan_enable]

# 1. setup: threshold-voltage swaps only
set start [clock seconds]
grade_repair_setup $setup_margin
report_slack $report "after swaps, functional"
report_corners "timing eco after swaps"
puts "timing eco: swaps took [expr {[clock seconds] - $start}] s"

# 2. hold, shift paths included; start cells are held so that only hold cells are added
repair_constraints
report_slack $report "after swaps, scan enable free"
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
unset_dont_use $hold_cells
grade_repair_hold $hold_margin
set_dont_use $hold_cells
report_slack $report "after hold cells, scan enable free"

# 3. new cells into free sites, every start cell locked
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# change list
set changes [open [file join $report_dir timing_eco_changes.txt] w]
puts $changes "# Changes of the 1.0 GHz timing ECO on release 1.1, written by grade/timing_eco.tcl"
puts $changes "# kind instance from to"
set counts [dict create swapped 0 resized 0 added 0 moved 0]
set swaps [dict create]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    dict incr counts added
    puts $changes "added $name - $master"
  } else {
    lassign [dict get $cells_before $name] old_master x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict incr counts moved
      puts $changes "moved $name $x,$y [join [$inst getLocation] ,]"
    }
    if {$old_master eq $master} {
      continue
    }
    set old_base [regsub {_ASAP7_75t_(SL|L|R)$} $old_master ""]
    set new_base [regsub {_ASAP7_75t_(SL|L|R)$} $master ""]
    dict incr swaps "[vt_of $old_master]->[vt_of $master]"
    if {$old_base eq $new_base} {
      dict incr counts swapped
      puts $changes "swapped $name $old_master $master"
      continue
    }
    # a size of the same width: the footprint, and so the cell's place, is kept
    set old_width [[[ord::get_db] findMaster $old_master] getWidth]
    if {$old_width != [[$inst getMaster] getWidth]} {
      error "timing eco: $name changed width from $old_master to $master"
    }
    dict incr counts resized
    puts $changes "resized $name $old_master $master"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK")} {
      dict set touched [$net getName] 1
    }
  }
}
set removed [expr {[dict size $cells_before] + [dict get $counts added] - [llength [$block getInsts]]}]
close $changes

# a swap keeps the cell's pins, so only nets whose pins changed are routed again
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set rerouted 0
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_timing_eco.rpt]
puts $report [format "cells swapped %d, resized %d (flavours %s), added %d, moved %d, removed %d; nets rerouted %d" \
  [dict get $counts swapped] [dict get $counts resized] [join [lmap {k v} $swaps {format "%s %d" $k $v}] ", "] \ [dict get $counts added] [dict get $counts moved] $removed $rerouted]

set start [clock seconds]
detailed_route -output_drc [file join $report_dir timing_eco_drc.rpt] -verbose 1
puts [format "timing eco: detailed route took %d s" [expr {[clock seconds] - $start}]]
set drc_report [open [file join $report_dir timing_eco_drc.rpt]]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts $report "router violations $violations"
lappend summary [format "cells added %d, changed %d, removed %d, nets rerouted %d" \
  [dict get $counts added] [expr {[dict get $counts swapped] + [dict get $counts resized]}] $removed $rerouted]
lappend summary "router violations $violations"

save_stage eco 1

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_slack $report "after routing, scan enable free"
lappend summary {*}[slack_lines after]
set eco_report [open [file join $report_dir eco.txt] w]
puts $eco_report [join $summary \n]
close $eco_report
set_case_analysis 0 [get_ports scan_enable]
report_slack $report "after routing, functional"
close $report
