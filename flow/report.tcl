source [file join [file dirname [info script]] settings.tcl]

set stage [setting REPORT_STAGE place]
open_stage $stage
estimate_parasitics -placement

set report_dir [file join $build_dir reports]
file mkdir $report_dir
set out [open [file join $report_dir $stage.txt] w]

# timing at the slow corner, as the constraints give it
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $out [format "worst setup slack  %.1f ps" $worst]
puts $out [format "total negative     %.1f ps" $tns]
puts $out [format "failing endpoints  %d" [sta::endpoint_violation_count max]]
puts $out ""

puts $out [format "%-4s %9s %6s  %-50s %s" path slack stages startpoint endpoint]
set rank 1
set worst_paths [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19]
foreach path_end $worst_paths {
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
    }
  }
  puts $out [format "%-4d %9.1f %6d  %-50s %s" $rank [get_property $path_end slack] $stages \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  incr rank
}
puts $out ""

# cells and area
set block [ord::get_db_block]
set counts [dict create logic 0 flops 0 buffers 0 clock_gates 0 macros 0 taps 0 fill 0]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
    dict incr counts fill
  } else {
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      dict incr counts flops
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gates
    } elseif {[string match BUF* $name] || [string match HB* $name]} {
      dict incr counts buffers
    } else {
      dict incr counts logic
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {[dict get $counts logic] + [dict get $counts flops] + [dict get $counts buffers] + [dict get $counts clock_gates]}]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

puts $out "placed cells       $placed (taps and fill aside)"
dict for {kind count} $counts {
  puts $out [format "  %-16s %d" $kind $count]
}
puts $out [format "cell area          %.1f um2" $cell_area]
puts $out [format "macro area         %.1f um2" $macro_area]
puts $out [format "core area          %.1f um2" $core_area]
puts $out [format "utilization        %.2f %% (cells and macros), %.2f %% with taps" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
close $out

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir $stage.paths.txt]
puts [exec cat [file join $report_dir $stage.txt]]
