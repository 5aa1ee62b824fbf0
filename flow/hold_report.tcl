source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
set stage [setting REPORT_STAGE final]
open_corner_stage $stage
repair_constraints
if {[file exists [stage_file $stage spef]] && $stage ne "place"} {
  foreach corner $repair_corners {
    read_spef -corner $corner [stage_file $stage spef]
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc endpoint_class {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  regsub {\[.*} $name {} name
  if {[string match fakeram* $master]} {
    return "memory $name"
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return "register $name"
  }
  if {[string match ICG* $master]} {
    return "clock gate $name"
  }
  return "port or other"
}

# hold cells by the endpoints they delay
proc downstream_class {net depth} {
  set classes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]] && $depth < 32} {
      lappend classes {*}[downstream_class [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      lappend classes [endpoint_class [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend classes "port or other"
  }
  return [lsort -unique $classes]
}

set hold_cells [dict create]
set hold_total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_total
  set classes [downstream_class [[$inst findITerm Y] getNet] 0]
  dict incr hold_cells [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
}
puts "hold report $stage: $hold_total hold cells"
foreach class [lsort [dict keys $hold_cells]] {
  puts [format "hold report %s: %-24s %6d hold cells" $stage $class [dict get $hold_cells $class]]
}

# endpoints near the hold margin by class, and the worst setup and hold of each class
set threshold [setting REPORT_HOLD_WINDOW 15]
foreach corner $repair_corners {
  foreach side {min max} {
    set counts [dict create]
    set worst [dict create]
    set limit [expr {$side eq "min" ? $threshold : 1e6}]
    foreach path [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 \
      -slack_max $limit -corner $corner] {
      set class [endpoint_class [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {$slack < $threshold} {
        dict incr counts $class
      }
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
      }
    }
    foreach class [lsort [dict keys $worst]] {
      set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
      puts [format "hold report %s: %s %s %-24s worst %7.1f ps, %5d endpoints under %s ps" $stage $corner \
        [expr {$side eq "min" ? "hold " : "setup"}] $class [dict get $worst $class] $count $threshold]
    }
  }
}
