source [file join [file dirname [info script]] settings.tcl]

open_corner_stage place
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# port buffers
# Every port that switches gets a buffer of its own. The scan enable is freed first,
# since ports under case analysis are passed over.
repair_constraints
buffer_ports -inputs -outputs

# memories off the tree
# The tree builder would balance the memories on a macro tree of their own, clocked well
# before the registers, so their pins are taken off the clock and joined to its leaves after.
set macro_clock_net {}
foreach iterm [macro_clock_pins] {
  set net [$iterm getNet]
  dict set macro_clock_net [[$iterm getInst] getName] [$net getName]
  $iterm disconnect
}

# the tree's SLVT buffers are barred again for the repairs after it
set start [clock seconds]
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr root_only
puts [format "cts: tree built in %d s" [expr {[clock seconds] - $start}]]

# memories onto the nearest leaf of their own clock
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Only leaves that drive flip-flops count, since a net into a clock gate is
# clocked well before the registers.
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y]
    }
  }
  if {[llength $sinks] > 0} {
    lappend leaves [list $net [clock_root $net] $sinks]
  }
}

# Each memory gets a buffer of its own beside its pin, fed from the tree some levels
# above the leaf nearest to it.
foreach iterm [macro_clock_pins] {
  set name [[$iterm getInst] getName]
  set root [dict get $macro_clock_net $name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root sinks
    if {$leaf_root ne $root} {
      continue
    }
    foreach sink $sinks {
      lassign $sink x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of $root for $name"
  }
  set feed $best
  for {set level 0} {$level < $macro_clock_lead} {incr level} {
    foreach driver [$feed getITerms] {
      if {[$driver isOutputSignal]} {
        set above [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {[llength [$above getBTerms]] > 0} {
      break
    }
    set feed $above
  }
  $iterm connect $feed
  set macro_box [[$iterm getInst] getBBox]
  if {[um $pin_x] > [um [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]]} {
    set buffer_x [expr {[um [$macro_box xMax]] + 1.0}]
  } else {
    set buffer_x [expr {[um [$macro_box xMin]] - 2.0}]
  }
  set buffer_y [expr {min([um $pin_y], [um [[$block getCoreArea] yMax]] - 1.0)}]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $name/clk] \
    -location [list $buffer_x $buffer_y] -buffer_name clkbuf_macro -net_name clknet_macro
  puts [format "cts: %s fed from %s, %.1f um from its nearest register" $name [$feed getName] [um $best_distance]]
}

set_dont_use $clock_buffers

# ring clock
# The tree builder may leave a clock with few registers unbuffered.
set ring_net [[$block findBTerm $scan_ring_clock] getNet]
set ring_driven 0
foreach iterm [$ring_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
    incr ring_driven
  }
}
if {$ring_driven > 0} {
  insert_buffer -net [$ring_net getName] -buffer_cell $ring_clock_buffer \
    -buffer_name ring_clk_root -net_name ring_clk_tree
  puts "cts: $scan_ring_clock buffered by hand, $ring_driven registers"
}

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $sdc_func
repair_constraints
estimate_parasitics -placement
report_corners "cts before repair"

# repair at both corners
proc buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set start [clock seconds]
repair_design
repair_timing -setup
set before_hold [buffer_count]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
puts [format "cts: %d hold buffers, repairs took %d s" [expr {[buffer_count] - $before_hold}] \
  [expr {[clock seconds] - $start}]]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner $repair_corners {
  report_clock_latency -scenes $corner
}
report_corners "cts after repair"

save_stage cts 1
