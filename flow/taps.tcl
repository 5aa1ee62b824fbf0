source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
load_libraries
read_db [stage_file floorplan]

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# rows without a tap of their own
set block [ord::get_db_block]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}
set short_rows 0
set orphans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [um [expr {[$box xMax] - [$box xMin]}]]
  if {$width < 14.0} {
    incr short_rows
  }
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    lappend orphans $row
  }
}
puts "taps: [dict size $taps_by_row] tapped row heights, $short_rows rows under 14 um, [llength $orphans] rows without a tap"

# a row with no tap can take no cells, so it goes
foreach row $orphans {
  set box [$row getBBox]
  puts [format "taps: removing row %s at (%.3f %.3f), %.3f um wide" [$row getName] \
    [um [$box xMin]] [um [$box yMin]] [um [expr {[$box xMax] - [$box xMin]}]]]
  odb::dbRow_destroy $row
}

save_stage taps
