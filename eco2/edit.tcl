set block [ord::get_db_block]
set edit_report [open [file join $build_dir reports eco2_edits.txt] w]

proc eco_fail {message} {
  error "eco2: $message"
}

# one instance whose name, without escapes, matches the pattern
proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_fail "[llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  eco_fail "net [$net getName] has no driver"
}

# the register behind a net through buffers, with the inversions on the way
proc register_behind {net} {
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[driver_of $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list $inst $inversions]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list "" $inversions]
    }
    incr inversions [string match INV* $master]
    set net [pin_net $inst A]
  }
  return [list "" $inversions]
}

# registers of the stall event and the clear
# Every register is a scan flip-flop with only an inverted output, so QN carries
# the complement of the register's value.
set event [find_one {u_regs.event_pulse\[5\]$*}]
set stall [find_one {u_update.stall_request$*}]
set clear_request [find_one {u_regs.clear_request$*}]
set clear_active [find_one {u_update.clear_active$*}]
foreach inst [list $event $stall $clear_request $clear_active] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst getMaster] findMTerm QN] eq "NULL"} {
    eco_fail "[$inst getName] is no scan flip-flop with an inverted output"
  }
}

# The event register's D is a two-input NOR of the stall register's output,
# through buffers, and the reset; anything else is a netlist that this edit
# does not know.
set event_net [pin_net $event D]
set gate [[driver_of $event_net] getInst]
if {![string match NOR2* [[$gate getMaster] getName]]} {
  eco_fail "event register D is driven by [[$gate getMaster] getName], expected a two-input NOR"
}
set stall_input ""
foreach pin {A B} {
  lassign [register_behind [pin_net $gate $pin]] source inversions
  if {$source eq $stall && $inversions % 2 == 0} {
    set stall_input $pin
  }
}
if {$stall_input eq ""} {
  eco_fail "no input of [$gate getName] comes from the stall register's QN"
}
if {[llength [$event_net getITerms]] != 2} {
  eco_fail "event D net [$event_net getName] has other loads"
}
puts $edit_report "event register [$event getName], D net [$event_net getName] from [$gate getName] ([[$gate getMaster] getName]), stall on $stall_input"

# D = NOR(~stall, reset) & ~clear_request & ~clear_active, the last two from the
# registers' QN outputs. The gate goes beside the NOR: the event register lies
# 73 um west of its cone and both clear registers, so placed at the register the
# gate would stretch the two clear nets by that much.
set request_n [pin_net $clear_request QN]
set active_n [pin_net $clear_active QN]
set master [[ord::get_db] findMaster AND3x1_ASAP7_75t_R]
set and_gate [odb::dbInst_create $block $master eco2_stall_event_gate]
set gated_net [odb::dbNet_create $block eco2_stall_event]
if {$and_gate eq "NULL" || $gated_net eq "NULL"} {
  eco_fail "the new gate or net exists already"
}
$gated_net setSigType SIGNAL
$and_gate setLocation {*}[$gate getLocation]
$and_gate setPlacementStatus PLACED

# release 1.2's database holds its cells and nets against repair; the edited ones are freed
foreach object [list $event $clear_request $clear_active $event_net $request_n $active_n] {
  $object setDoNotTouch 0
}

global_route -start_incremental
set event_d [$event findITerm D]
$event_d disconnect
$event_d connect $gated_net
[$and_gate findITerm A] connect $event_net
[$and_gate findITerm B] connect $request_n
[$and_gate findITerm C] connect $active_n
[$and_gate findITerm Y] connect $gated_net
puts $edit_report "add AND3x1_ASAP7_75t_R eco2_stall_event_gate A=[$event_net getName] B=[$request_n getName] C=[$active_n getName] Y=eco2_stall_event"
puts $edit_report "reconnect [$event getName]/D from [$event_net getName] to eco2_stall_event"

# the new gate into a free site, every other cell held in place
set held {}
foreach inst [$block getInsts] {
  if {$inst ne $and_gate && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
lassign [$and_gate getLocation] x y
lassign [$gate getLocation] gate_x gate_y
puts $edit_report [format "place eco2_stall_event_gate at %.3f %.3f, %.3f um from %s" [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
  [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}] [$gate getName]]

set rerouted 0
foreach net [list $event_net $request_n $active_n] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
puts $edit_report "edits: 1 cell, 1 net added, $rerouted nets taken up"

# The edited nets are routed here, so that the stage's repair times them on
# their extracted wires. Left unrouted, they were timed as ideal wires, and
# the repair padded the 73 um event net with a hold cell that its wire makes
# needless (84.7 ps of hold at FF with it).
set drc_file [file join $build_dir reports eco2_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set drc_report [open $drc_file]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
if {$violations > 0} {
  eco_fail "$violations router violations after routing the edited nets"
}
puts $edit_report "edited nets routed, no router violation"

# The repair that follows may change only the new gate and its nets.
foreach inst [$block getInsts] {
  if {$inst ne $and_gate} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {$net ne $gated_net && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
close $edit_report
puts "eco2: the stall event gated by the clear"
