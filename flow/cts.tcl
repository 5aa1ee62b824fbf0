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

# clock port at the top of a tree net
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

# timing on the tree's estimate, for the memories' feed and the scan order
set ::clock_tree_built 1
read_sdc $sdc_func
repair_constraints
estimate_parasitics -placement

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

set flop_arrivals {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend flop_arrivals [clock_arrival [get_pins [$inst getName]/CLK]]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "cts: %d registers, mean clock arrival %.1f ps" [llength $flop_arrivals] $register_mean]

# Each memory gets a buffer of its own beside its pin, fed from the tree net whose arrival
# comes nearest to the lead the memories need for their hold requirement.
set feeds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_buffers} {
    set output [$inst findITerm Y]
    set points {}
    foreach iterm [[$output getNet] getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
    lappend feeds [list [$output getNet] [clock_root [$output getNet]] \
      [clock_arrival [get_pins [$inst getName]/Y]] $points]
  }
}

# The two memories of a bank face each other across their channel and share one buffer,
# so that both see the same lead against the held words that they write and read.
set macro_groups {}
foreach iterm [macro_clock_pins] {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set joined 0
  for {set index 0} {$index < [llength $macro_groups]} {incr index} {
    lassign [lindex $macro_groups $index] members group_x group_y
    if {abs([um [expr {$pin_y - $group_y}]]) < 1.0 && abs([um [expr {$pin_x - $group_x}]]) <= $channel_width + 1.0} {
      lset macro_groups $index [list [concat $members [list $iterm]] $group_x $group_y]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend macro_groups [list [list $iterm] $pin_x $pin_y]
  }
}

proc group_lead {members} {
  global register_mean
  set total 0.0
  foreach iterm $members {
    set total [expr {$total + $register_mean - [clock_arrival [get_pins [[$iterm getInst] getName]/clk]]}]
  }
  return [expr {$total / [llength $members]}]
}

set macro_target [expr {$register_mean - $macro_clock_lead}]
foreach group $macro_groups {
  set members [lindex $group 0]
  set pin_x 0
  set pin_y 0
  set pins {}
  set names {}
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $members]}]
    set pin_y [expr {$pin_y + $y / [llength $members]}]
    lappend names [[$iterm getInst] getName]
    lappend pins [get_pins [[$iterm getInst] getName]/clk]
  }
  set root [dict get $macro_clock_net [lindex $names 0]]
  set candidates {}
  foreach feed $feeds {
    lassign $feed net feed_root arrival points
    if {$feed_root ne $root} {
      continue
    }
    set distance -1
    foreach point $points {
      lassign $point x y
      set length [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$distance < 0 || $length < $distance} {
        set distance $length
        set tap $point
      }
    }
    set estimate [expr {$arrival + $macro_feed_delay + $macro_feed_delay_per_um * $distance}]
    set cost [expr {abs($estimate - $macro_target) + 1000 * ($distance > $macro_feed_radius)}]
    lappend candidates [list $cost $net $distance $tap]
  }
  if {[llength $candidates] == 0} {
    error "no tree net of $root for [join $names]"
  }
  set candidates [lsort -real -index 0 $candidates]

  lassign [lindex $candidates 0] cost net distance tap
  foreach iterm $members {
    $iterm connect $net
  }
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins \
    -location [list [um [lindex $tap 0]] [um [lindex $tap 1]]] -buffer_name clkbuf_macro -net_name clknet_macro
  set buffer_input ""
  foreach pin [[[lindex $members 0] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set buffer_input [[$pin getInst] findITerm A]
    }
  }

  # The buffer sits at the tree net and drives the wire to the memories, so that the tree sees
  # one more input pin and no more wire. The best few candidates are timed on the placement.
  set buffer [$buffer_input getInst]
  set best ""
  foreach candidate [lrange $candidates 0 [expr {$macro_feed_tries - 1}]] {
    lassign $candidate cost net distance tap
    $buffer_input disconnect
    $buffer_input connect $net
    $buffer setLocation {*}$tap
    estimate_parasitics -placement
    # a lead short of the target costs hold cells, a longer one only input slack
    set lead [group_lead $members]
    puts [format "cts:   try %s %.1f um, lead %.1f ps" [$net getName] $distance $lead]
    set error [expr {$lead < $macro_clock_lead ? 2 * ($macro_clock_lead - $lead) : $lead - $macro_clock_lead}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $distance $tap]
    }
    if {$error < $macro_feed_tolerance} {
      break
    }
  }
  lassign $best error net distance tap
  $buffer_input disconnect
  $buffer_input connect $net
  $buffer setLocation {*}$tap
  puts [format "cts: %s fed from %s, %.1f um away" [join $names] [$net getName] $distance]
}
estimate_parasitics -placement
foreach iterm [macro_clock_pins] {
  set name [[$iterm getInst] getName]
  puts [format "cts: %s clocked %.1f ps before the registers' mean" $name \
    [expr {$register_mean - [clock_arrival [get_pins $name/clk]]}]]
}

# held words later
# The words held beside each memory for its write are clocked by a gate of their own. Where the
# memory's lead does not cover its hold requirement at FF, that gate's branch is delayed by a
# clock buffer at its output, which moves only the held words.
proc clock_gate_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
  return ""
}

proc write_data_hold {} {
  global macro_masters
  set worst [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name =~ wd_in*"] -corner FF] {
    set start [get_full_name [get_property $path startpoint]]
    regsub {/[^/]*$} $start {} flop
    set gate [clock_gate_of [get_pins $flop/CLK]]
    if {$gate eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $gate] || $slack < [dict get $worst $gate]} {
      dict set worst $gate $slack
    }
  }
  return $worst
}

# data pins of the registers behind a clock gate, through the buffers of its branch
proc gate_data_pins {gate} {
  set pins {}
  set nets [list [get_nets -of_objects [get_pins $gate/GCLK]]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        lappend pins [get_pins [get_full_name $cell]/D]
      }
    }
  }
  return $pins
}

# A later branch also gives the memories' read data less hold into the held words, which
# binds at SS since the memories' clock-to-output is the same at every corner.
proc read_data_hold {gate} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -to [gate_data_pins $gate] -corner SS] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The held words count in the skew of the tree, which the specification bounds.
proc gate_latest_arrival {gate} {
  set latest 0
  foreach pin [gate_data_pins $gate] {
    regsub {/D$} [get_full_name $pin] {} flop
    set latest [expr {max($latest, [clock_arrival [get_pins $flop/CLK]])}]
  }
  return $latest
}

for {set round 0} {$round < $held_clock_buffers} {incr round} {
  set late 0
  dict for {gate slack} [write_data_hold] {
    if {$slack >= $held_clock_target} {
      continue
    }
    set read_slack [read_data_hold $gate]
    if {$read_slack - $held_clock_step < $held_clock_target} {
      puts [format "cts: %s kept, read data hold %.1f ps at SS" $gate $read_slack]
      continue
    }
    set offset [expr {[gate_latest_arrival $gate] - $register_mean}]
    if {$offset + $held_clock_step > $held_clock_late_limit} {
      puts [format "cts: %s kept, its registers %.1f ps after the mean at SS" $gate $offset]
      continue
    }
    insert_buffer -buffer_cell $macro_clock_buffer -net [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]] \
      -buffer_name clkbuf_held -net_name clknet_held
    puts [format "cts: %s delayed by a buffer, write data hold was %.1f ps at FF" $gate $slack]
    incr late
  }
  if {$late == 0} {
    break
  }
  estimate_parasitics -placement
}
dict for {gate slack} [write_data_hold] {
  puts [format "cts: %s write data hold %.1f ps at FF, read data hold %.1f ps at SS" $gate $slack [read_data_hold $gate]]
}

# scan order against the tree
# Each chain keeps its flops, but visits them by clock net from the latest arrival to the
# earliest, so that a shift path never ends on a flop clocked later than the one that
# launches it. Within a net the order is by distance.
# flop or port behind a scan input, through buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set scan_heads [dict create]
set scan_next [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "port"} {
    dict set scan_heads $source $inst
  } elseif {$kind eq "flop"} {
    dict set scan_next [$source getName] $inst
  } else {
    error "scan input of [$inst getName] comes from neither a port nor a flop"
  }
}

proc scan_chain {index} {
  global scan_heads scan_next
  set flop [dict get $scan_heads "scan_in\[$index\]"]
  set chain {}
  while {1} {
    lappend chain $flop
    if {![dict exists $scan_next [$flop getName]]} {
      break
    }
    set flop [dict get $scan_next [$flop getName]]
  }
  return $chain
}

proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set box [$flop getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    set x [[$flop getBBox] xMin]
    set y [[$flop getBBox] yMin]
  }
  return $order
}

set scan_enable_net [[$block findBTerm scan_enable] getNet]
set chain_total [expr {$scan_core_chains + 1}]
for {set index 0} {$index < $chain_total} {incr index} {
  set chain [scan_chain $index]
  if {[llength $chain] == 0} {
    error "scan chain $index has no flops"
  }

  # the tail was chosen at stitching so that no synchronizer feeds scan_out
  set tail [lindex $chain end]

  # The head takes scan_in, so it is a port register and must be clocked near the mean. The
  # shift path from it to the latest flop is the chain's one hold risk.
  set reference $register_mean
  if {$index >= $scan_core_chains} {
    set arrivals {}
    foreach flop $chain {
      lappend arrivals [clock_arrival [get_pins [$flop getName]/CLK]]
    }
    set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set head ""
  foreach flop [lrange $chain 0 end-1] {
    set offset [expr {abs([clock_arrival [get_pins [$flop getName]/CLK]] - $reference)}]
    if {$head eq "" || $offset < $head_offset} {
      set head $flop
      set head_offset $offset
    }
  }

  set groups [dict create]
  foreach flop [lrange $chain 0 end-1] {
    if {$flop ne $head} {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
  }
  set ranked {}
  dict for {net members} $groups {
    set arrivals {}
    foreach flop $members {
      lappend arrivals [clock_arrival [get_pins [$flop getName]/CLK]]
    }
    lappend ranked [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $members]
  }

  set order [list $head]
  set x [[$head getBBox] xMin]
  set y [[$head getBBox] yMin]
  foreach group [lsort -real -decreasing -index 0 $ranked] {
    set members [nearest_order [lindex $group 1] $x $y]
    lappend order {*}$members
    set x [[[lindex $members end] getBBox] xMin]
    set y [[[lindex $members end] getBBox] yMin]
  }
  lappend order $tail

  set previous_net [[[lindex $chain 0] findITerm SI] getNet]
  foreach flop $chain {
    [$flop findITerm SI] disconnect
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
  }
  puts [format "cts: scan chain %2d reordered, %d flops on %d clock nets" $index [llength $order] [llength $ranked]]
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

# buffers that served only the old scan order
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr unloaded
      set removed 1
    }
  }
}
puts "cts: $unloaded buffers without loads removed"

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
repair_timing -hold -hold_margin $cts_hold_margin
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
