source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [setting HANDOFF_DIR [file join $build_dir handoff]]
set view [setting HANDOFF_VIEW timing]
set_thread_count $threads

# abstract
if {$view eq "abstract"} {
  load_libraries
  read_db [stage_file final]
  file mkdir [file join $handoff_dir lef]
  set lef_file [file join $handoff_dir lef btb.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file

  # M8 and M9 hold only the supply straps, which are pins, so their blanket
  # obstructions are dropped to leave those layers to the top.
  set channel [open $lef_file]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obs 0
  set skip 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $words eq "END"} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^LAYER (\S+) ;} $words -> layer]} {
      set skip [expr {$layer in {M8 M9}}]
    }
    if {$in_obs && $skip} {
      continue
    }
    lappend kept $line
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  exit
}

# timing view of one mode at one corner
# Only one corner is loaded, because with several the fast view takes the slow clock-to-output.
set corner [setting HANDOFF_CORNER SS]
set mode [setting HANDOFF_MODE func]
set model_sdc_dir [setting HANDOFF_SDC_DIR [file join $build_dir handoff_sdc]]

load_corner_libraries [list $corner]
read_db [stage_file final]
read_spef [stage_file final spef]

set ::clock_tree_built 1
read_sdc [file join $model_sdc_dir btb_$mode.sdc]
set_propagated_clock [all_clocks]

# The timer passes no rising edge through a clock gate whose test enable is held
# at 1, so in shift the enable is freed and the gated registers keep their clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_enable]
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

set name btb_${mode}_$corner
file mkdir [file join $handoff_dir lib]
write_timing_model -library_name $name -cell_name btb [file join $handoff_dir lib $name.lib]
write_sdc -map_hpins [file join $handoff_dir lib $name.sdc]
