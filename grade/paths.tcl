# Threshold-voltage mix of the near-critical setup paths, for the record of the
# 1.0 GHz timing ECO. Reads a sign-off run's layout DEF and slow-corner
# parasitics with the grade's functional constraints, one corner loaded, and
# writes for each endpoint within PATHS_WITHIN ps of failing its worst path's
# slack and the flavours of that path's cells (launching register included).

source [file join [file dirname [info script]] .. flow settings.tcl]

set run_dir [setting PATHS_RUN ""]
set out_file [setting PATHS_OUT ""]
set within [setting PATHS_WITHIN 50]
if {$run_dir eq "" || $out_file eq ""} {
  error "paths: PATHS_RUN and PATHS_OUT are needed"
}
set def [file join $run_dir layout final.def]
set spef [file join $run_dir parasitics SS.spef]
foreach file [list $def $spef $sdc_func] {
  if {![file exists $file]} {
    error "paths: $file is missing"
  }
}

set_thread_count $threads
set corner SS
load_libraries
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_func

set out [open $out_file w]
puts $out "# endpoint\tstartpoint\tslack_ps\tR\tL\tSL"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $within -sort_by_slack] {
  set mix [dict create R 0 L 0 SL 0]
  set seen {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {$name in $seen} {
      continue
    }
    lappend seen $name
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property [get_property $inst liberty_cell] name] -> vt]} {
      dict incr mix $vt
    }
  }
  puts $out [join [list [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]] \
    [format %.1f [get_property $path_end slack]] [dict get $mix R] [dict get $mix L] [dict get $mix SL]] \t]
  incr count
}
close $out
puts "paths: $count endpoints within $within ps written to $out_file"
