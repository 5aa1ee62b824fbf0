# Release 1.5's change on release 1.4's routed database, sourced by the
# post-route stage before its repair: a walk step of a running reclaim takes
# its turn after a branch whatever the queue holds.
#
# The sequencer starts a walk step when it is idle, no clear runs, a reclaim
# runs and (~|occupancy | ~step_walk); release 1.4 had
# (~|occupancy | (occupancy[4] & ~step_walk)). Release 1.4's layout builds the
# complement of the start as AO21(A1 = NAND2(~step_walk, occupancy[4]),
# A2 = |occupancy, B = the complement of the other terms). With the NAND's
# occupancy[4] input moved to its ~step_walk net, the NAND gives step_walk, and
# the AO21 the complement of the new start, so the change is one input pin
# moved from one net to another, in the metal and via layers alone, with no
# cell added, removed or moved.
set block [ord::get_db_block]
set edit_report [open [file join $build_dir reports eco3_edits.txt] w]

proc eco_fail {message} {
  error "eco3: $message"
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

# the register behind a net through buffers and inverters, with the inversions on the way
proc register_behind {net} {
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      return [list "" $inversions]
    }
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

# Every register is a scan flip-flop with only an inverted output, so QN
# carries the complement of the register's value.
set step_walk [find_one {u_update.step_walk$*}]
set full [find_one {u_update.u_queue.occupancy\[4\]$*}]
foreach inst [list $step_walk $full] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst getMaster] findMTerm QN] eq "NULL"} {
    eco_fail "[$inst getName] is no scan flip-flop with an inverted output"
  }
}

# The gate of ~step_walk and occupancy[4]: a two-input NAND whose one input
# comes from step_walk's QN through an even number of inverters and the other
# from occupancy[4]'s QN through an odd number. It must drive A1 of an AO21
# whose A2 is an OR tree of the five occupancy bits. Anything else is a
# netlist that this edit does not know.
set gates {}
foreach inst [$block getInsts] {
  if {![string match NAND2x* [[$inst getMaster] getName]]} {
    continue
  }
  set walk_pin ""
  set full_pin ""
  foreach pin {A B} {
    lassign [register_behind [pin_net $inst $pin]] source inversions
    if {$source eq $step_walk && $inversions % 2 == 0} {
      set walk_pin $pin
    } elseif {$source eq $full && $inversions % 2 == 1} {
      set full_pin $pin
    }
  }
  if {$walk_pin ne "" && $full_pin ne ""} {
    lappend gates [list $inst $walk_pin $full_pin]
  }
}
if {[llength $gates] != 1} {
  eco_fail "[llength $gates] NAND2 gates of ~step_walk and occupancy\[4\], expected one"
}
lassign [lindex $gates 0] gate walk_pin full_pin
set walk_net [pin_net $gate $walk_pin]
set full_net [pin_net $gate $full_pin]
set term_net [pin_net $gate Y]

set users {}
foreach iterm [$term_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend users $iterm
  }
}
if {[llength $users] != 1} {
  eco_fail "[$gate getName]/Y net [$term_net getName] has [llength $users] loads, expected one"
}
set ao_gate [[lindex $users 0] getInst]
if {![string match AO21x* [[$ao_gate getMaster] getName]] || [[[lindex $users 0] getMTerm] getName] ne "A1"} {
  eco_fail "[$gate getName]/Y net [$term_net getName] does not drive A1 of an AO21"
}

# A2 of the AO21 must be the OR of the occupancy bits: an OR tree whose leaves
# come, through inverters, from the five occupancy registers' QN outputs
set bits {}
set pending [list [[driver_of [pin_net $ao_gate A2]] getInst]]
while {[llength $pending] > 0} {
  set pending [lassign $pending inst]
  if {![regexp {^OR[2-5]x} [[$inst getMaster] getName]]} {
    eco_fail "[$inst getName] ([[$inst getMaster] getName]) in the cone of [$ao_gate getName]/A2 is no OR"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    lassign [register_behind $net] source inversions
    if {$source ne "" && $inversions % 2 == 1 &&
        [regexp {u_update\.u_queue\.occupancy\\?\[([0-4])\\?\]} [$source getName] -> bit]} {
      lappend bits $bit
    } else {
      lappend pending [[driver_of $net] getInst]
    }
  }
}
if {[lsort $bits] ne {0 1 2 3 4}} {
  eco_fail "[$ao_gate getName]/A2 is the OR of occupancy bits [lsort $bits], expected 0 to 4"
}
puts $edit_report "gate [$gate getName] ([[$gate getMaster] getName]): $walk_pin [$walk_net getName] (~step_walk), $full_pin [$full_net getName] (occupancy\[4\]), Y into [$ao_gate getName]/A1 ([[$ao_gate getMaster] getName]) with A2 the OR of occupancy\[4:0\]"

# the database holds its cells and nets against repair; the edited ones are freed
foreach object [list $gate $walk_net $full_net] {
  $object setDoNotTouch 0
}

global_route -start_incremental
set moved [$gate findITerm $full_pin]
$moved disconnect
$moved connect $walk_net
puts $edit_report "reconnect [$gate getName]/$full_pin from [$full_net getName] to [$walk_net getName]"

set rerouted 0
foreach net [list $walk_net $full_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
puts $edit_report "edits: no cell added, 1 pin moved, $rerouted nets taken up"

# The two nets are routed here, so that the stage's repair times them on their
# extracted wires.
set drc_file [file join $build_dir reports eco3_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set drc_report [open $drc_file]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
if {$violations > 0} {
  eco_fail "$violations router violations after routing the edited nets"
}
puts $edit_report "edited nets routed, no router violation"

# The repair that follows may change nothing: every cell and net is held.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
close $edit_report
puts "eco3: walk steps take turns with branches"
