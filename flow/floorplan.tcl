source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
load_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]

# area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster [lindex $twin 0]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline
# The height follows the aspect ratio and the width the area. Heights step by 2.16 um so that whole rows
# (0.27 um) keep both macro rows on M4 tracks (0.048 um), widths by 0.432 um, whole sites on the M5 pitch.
set vertical_grid 2.16
set horizontal_grid 0.432
set core_area [expr {($cell_area + $macro_area) / $utilization}]
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
} else {
  set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $vertical_grid) * $vertical_grid}]
  set core_width [expr {round($core_area / $core_height / $horizontal_grid) * $horizontal_grid}]
}
set core_llx $die_margin
set core_lly $die_margin
set core_urx [expr {$die_margin + $core_width}]
set core_ury [expr {$die_margin + $core_height}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source [file join $platform_dir openRoad make_tracks.tcl]

# macros by master and name
set banks {}
set plru ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq "fakeram_256x64"} {
    set plru $inst
  } elseif {$master_name eq "fakeram_256x128"} {
    if {![regexp -nocase {bank\D*?([0-9]+).*?(low|high)} $name -> index half]} {
      error "cannot tell bank and half of macro $name"
    }
    dict set banks $index [string tolower $half] $inst
  }
}
if {[dict size $banks] != 8 || $plru eq ""} {
  error "expected 8 bank pairs and one replacement macro, found [dict size $banks] banks"
}

set bank_master [[dict get $banks 0 low] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set plru_width [um [[$plru getMaster] getWidth]]
set plru_height [um [[$plru getMaster] getHeight]]

# pins sit on M4 tracks, so macro corners go on the M4/M5 pitch
set macro_grid 0.048
set spine_height [expr {$core_height - 2 * $bank_height}]
if {$spine_height < 0} {
  error "core height [format %.2f $core_height] um leaves no spine between the macro rows"
}
set north_y [expr {$core_ury - $bank_height}]
set south_y $core_lly

# bank pairs from the east edge westward: high macro R0, channel, low macro MY
set pair_x {}
set x [snap_down [expr {$core_urx - $bank_width}] $macro_grid]
for {set column 3} {$column >= 0} {incr column -1} {
  set high_x $x
  set low_x [snap_down [expr {$high_x - $channel_width - $bank_width}] $macro_grid]
  set pair_x [linsert $pair_x 0 [list $low_x $high_x]]
  set x [snap_down [expr {$low_x - $bank_width - $macro_spacing}] $macro_grid]
}
set macro_field_x [lindex $pair_x 0 0]
set west_width [expr {$macro_field_x - $core_llx}]

dict for {index halves} $banks {
  set column [expr {$index % 4}]
  set y [expr {$index < 4 ? $north_y : $south_y}]
  lassign [lindex $pair_x $column] low_x high_x
  place_macro -macro_name [[dict get $halves low] getName] -location [list $low_x $y] -orientation MY -exact
  place_macro -macro_name [[dict get $halves high] getName] -location [list $high_x $y] -orientation R0 -exact
}

# replacement state macro, pins west, its top on the spine's lower edge
set plru_x [snap_down [expr {$macro_field_x - $plru_width - $macro_spacing}] $macro_grid]
set plru_y [expr {$south_y + $bank_height - $plru_height}]
place_macro -macro_name [$plru getName] -location [list $plru_x $plru_y] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
set spine_lly [expr {$core_lly + $bank_height}]
set spine_ury [expr {$core_ury - $bank_height}]

set_io_pin_constraint -region top:[format %.3f-%.3f $core_llx $macro_field_x] \
  -pin_names [get_ports {fetch_* pred_*}]
set_io_pin_constraint -region right:[format %.3f-%.3f $spine_lly $spine_ury] \
  -pin_names [get_ports upd_*]
set_io_pin_constraint -region left:* -pin_names [get_ports ring_*]

# the ring chain's pins come first, nearest the ring node on the west edge
set scan_order {}
foreach chain {15 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  lappend scan_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region bottom:[format %.3f-%.3f [expr {$core_llx + 4}] $plru_x] \
  -pin_names [concat rst_n scan_enable $scan_order] -group -order

place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$core_llx + 1.0}] 0] \
  -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# update input registers at the spine's east end, beside their pins
set update_registers {}
foreach bterm [$block getBTerms] {
  if {![string match upd_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[scan_twin $cell] ne "" && [[$iterm getMTerm] getName] eq "D"} {
        dict set update_registers [$inst getName] $inst
      } elseif {[string match BUF* $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
set spine_region [odb::dbRegion_create $block spine_east]
$spine_region setRegionType INCLUSIVE
odb::dbBox_create $spine_region [dbu [expr {$core_urx - $spine_register_width}]] [dbu $spine_lly] \
  [dbu $core_urx] [dbu $spine_ury]
set spine_group [odb::dbGroup_create $spine_region spine_east]
foreach inst [dict values $update_registers] {
  $spine_group addInst $inst
}

puts [format "floorplan: %d update input registers held to the spine's east end" [dict size $update_registers]]
puts [format "floorplan: %d flops (scan twins), cell area %.1f um2, macro area %.1f um2" \
  $flop_count $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.3f:1), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]
puts [format "floorplan: spine height %.3f um, west region width %.3f um, utilization %.2f %%" \
  $spine_height $west_width [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage floorplan
set sizes [open [file join $build_dir floorplan sizes.txt] w]
puts $sizes "netlist $netlist [file size $netlist] bytes [clock format [file mtime $netlist] -format %Y-%m-%dT%H:%M:%S]"
foreach name {core_width core_height die_width die_height spine_height west_width cell_area macro_area flop_count} {
  puts $sizes [format "%s %s" $name [set $name]]
}
close $sizes
