# paths
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design btb
set root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize [setting LAYOUT_DIR [file join $root build $design]]]

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
} elseif {[file isdirectory [file join $root build platform asap7]]} {
  set platform_dir [file join $root build platform asap7]
} else {
  # the run-time copy is made by the platform step; the installed kit is read only
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
}

set netlist [setting NETLIST [file join $root build $design synth btb.v]]
set sdc_func [setting SDC_FUNC [file join $root constraints btb_func.sdc]]
set threads [setting PNR_THREADS 8]

# libraries
set vt_flavors {L R SL}
set corner SS
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set macro_masters {fakeram_256x128 fakeram_256x64}

proc load_libraries {} {
  global platform_dir tech_lef cell_lefs macro_masters vt_flavors corner
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
  }
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] {
        read_liberty $lib
      }
    }
  }
  foreach master $macro_masters {
    read_liberty [file join $platform_dir lib NLDM $master.lib]
  }
}

proc stage_file {stage {ext odb}} {
  global build_dir design
  return [file join $build_dir $stage $design.$ext]
}

proc open_stage {stage} {
  global threads sdc_func platform_dir
  set_thread_count $threads
  load_libraries
  read_db [stage_file $stage]
  read_sdc $sdc_func
  source [file join $platform_dir setRC.tcl]
  # the trunk runs on M5, far below the platform's estimate for clock wires
  set_wire_rc -clock -layer M5
}

proc save_stage {stage {def 0}} {
  file mkdir [file dirname [stage_file $stage]]
  write_db [stage_file $stage]
  if {$def} {
    write_def [stage_file $stage def]
  }
}

# floorplan
set utilization 0.54
set aspect_ratio 1.5
# core {width height} in um once the RTL is frozen; until then it follows the netlist
set frozen_core {283.392 190.080}
set die_margin 2.16
set channel_width 15.0
# macros back to back keep the wide-metal spacing between their M4 obstructions
set macro_spacing 0.1
set macro_halo_x 2.0
set macro_halo_y 1.08
set pin_layer_horizontal M4
set pin_layer_vertical M3
set spine_register_width 12.0

# taps
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# power grid
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement
# repairs add no SLVT, so its share stays what synthesis chose
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}
set place_density 0.62
set scan_core_chains 15
set scan_ring_clock ring_clk
set scan_core_clock clk

# repair
set max_wire_length 200

# scan twins of the plain flip-flops: {scan master, output needs an inverter}
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    return [list SDFH${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFFHQ(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    return [list SDFH${drive}_ASAP7_75t_$vt 1]
  }
  return {}
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# clock tree
set repair_corners {SS FF}
# SLVT buffers take about 50 ps off the insertion for some 500 cells, well inside the SLVT share
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 50
set ring_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
# The memories are clocked ahead of the registers by this much at SS (ps), which covers their
# 50 ps hold requirement on the write data held beside them. Their input paths have over 100 ps
# of setup slack, and the read paths gain the same time.
set macro_clock_lead 70
# The tree net that feeds a memory's own buffer is chosen by its arrival plus an estimate of
# the buffer and its wire (ps, ps/um), within a radius (um), and the best few are timed.
set macro_feed_delay 25
set macro_feed_delay_per_um 0.25
set macro_feed_radius 150
set macro_feed_tries 10
set macro_feed_tolerance 8
# buffers at most on a held-word gate's output, the write data hold at FF that they aim
# for, and the delay of one at SS, which the read data hold into the held words must keep (ps)
set held_clock_buffers 6
set held_clock_target 12.5
set held_clock_step 15
# latest that a held word may be clocked after the register mean at SS (ps), which keeps the
# tree's skew, held words included, under the specification's 80 ps
set held_clock_late_limit 60
# Hold is repaired a little at the tree and on the global routes, and to its final margin on
# the extracted routes, so that no stage pads for what a later one changes.
set cts_hold_margin 5
set route_hold_margin 12
set eco_hold_margin 12
# delay cells, which the platform's *xp* pattern bars, pad hold with about half the cells that buffers need
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc load_corner_libraries {corner_list} {
  global platform_dir tech_lef cell_lefs macro_masters vt_flavors
  define_corners {*}$corner_list
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
  }
  foreach corner $corner_list {
    foreach vt $vt_flavors {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        # the oldest release of a group, as in the platform's own lists
        set libs [lsort [glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]]
        read_liberty -corner $corner [lindex $libs 0]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner [file join $platform_dir lib NLDM $master.lib]
    }
  }
}

# After the tree the constraints are read with ::clock_tree_built set, so port
# budgets count from the mean arrival and clocks are propagated.
proc open_corner_stage {stage} {
  global threads sdc_func platform_dir repair_corners
  set_thread_count $threads
  load_corner_libraries $repair_corners
  read_db [stage_file $stage]
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  read_sdc $sdc_func
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# Repairs see shift paths too, since the scan enable is freed.
proc repair_constraints {} {
  unset_case_analysis [get_ports scan_enable]
}

proc report_corners {label} {
  global repair_corners
  foreach corner $repair_corners {
    set scene [lindex [get_scenes $corner] 0]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $label $corner {*}$figures]
  }
}

# routing
set signal_layers M2-M7
set trunk_layers M5-M7
set route_adjustment 0.25
set extraction_rules [file join $platform_dir rcx_patterns.rules]

# hand-off
set fill_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# clock report
set clock_report_modes {func shift}
set clock_report_corners {SS TT FF}
set insertion_limit 350
set skew_limit 80
set port_register_window 45
