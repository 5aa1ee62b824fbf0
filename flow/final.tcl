source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_corner_stage eco
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set final_dir [file dirname [stage_file final]]
file mkdir $final_dir

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# every row full
set block [ord::get_db_block]
set row_free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_free [$box yMin] [expr {[dict exists $row_free [$box yMin]] ? [dict get $row_free [$box yMin]] : 0} + [$box dx]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    dict incr row_free [$box yMin] [expr {-[$box dx]}]
    continue
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set overlap [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
    if {[$row_box yMin] >= [$box yMin] && [$row_box yMin] < [$box yMax] && $overlap > 0} {
      dict incr row_free [$row_box yMin] [expr {-$overlap}]
    }
  }
}
set gaps 0
dict for {y free} $row_free {
  if {$free > 0} {
    incr gaps
  }
}
puts "final: [dict size $row_free] rows, $gaps with free sites"

# the database and DEF go out before extraction, which drops the router's patches
save_stage final 1
write_verilog [stage_file final v]
write_verilog -include_pwr_gnd [file join $final_dir btb.pg.v]

extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_corners "final"
