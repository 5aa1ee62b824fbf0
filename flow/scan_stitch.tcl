source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
load_libraries
read_db [stage_file global_place]

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_cache
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists clock_cache($net)]} {
      set clock_cache($start) $clock_cache($net)
      return $clock_cache($net)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set clock_cache($start) [[lindex $bterms 0] getName]
      return $clock_cache($start)
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set next [$inst findITerm CLK]
    } else {
      set next [single_input $inst]
    }
    if {$next eq "" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# flop that drives a D pin, through buffers and inverters
proc source_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set next [single_input $inst]
    if {$next eq "" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# flops by domain
set domains [dict create $scan_core_clock {} $scan_ring_clock {}]
set unknown {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set source [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  if {![dict exists $domains $source]} {
    lappend unknown [$inst getName]
    continue
  }
  dict lappend domains $source $inst

  # a synchronizer's first stage takes its D from anything but another synchronizer stage
  if {[string match -nocase *sync* [$inst getName]]} {
    set d_net [[$inst findITerm D] getNet]
    set previous [expr {$d_net eq "NULL" ? "" : [source_flop $d_net]}]
    if {$previous eq "" || ![string match -nocase *sync* [$previous getName]]} {
      dict set first_stages [$inst getName] 1
    }
  }
}
if {[llength $unknown] > 0} {
  error "[llength $unknown] flops reach neither clock port, such as [lrange $unknown 0 4]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  if {$ax != $bx} {
    return [expr {$ax < $bx ? -1 : 1}]
  }
  return [expr {$ay < $by ? -1 : ($ay > $by ? 1 : 0)}]
}

proc by_y {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  if {$ay != $by} {
    return [expr {$ay < $by ? -1 : 1}]
  }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

# up the west half of a band and down the east half, so both ends sit at the south edge
proc serpentine {flops} {
  set sorted [lsort -command by_x $flops]
  set half [expr {[llength $sorted] / 2}]
  set up [lsort -command by_y [lrange $sorted 0 [expr {$half - 1}]]]
  set down [lsort -decreasing -command by_y [lrange $sorted $half end]]
  return [concat $up $down]
}

# the last flop feeds scan_out, so it must not be a synchronizer's first stage
proc settle_end {chain} {
  global first_stages
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set flop [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  return $chain
}

# core chains in bands of equal count from west to east, ring chain last
set chains {}
set core_flops [lsort -command by_x [dict get $domains $scan_core_clock]]
set total [llength $core_flops]
for {set band 0} {$band < $scan_core_chains} {incr band} {
  set first [expr {$band * $total / $scan_core_chains}]
  set last [expr {($band + 1) * $total / $scan_core_chains - 1}]
  lappend chains [settle_end [serpentine [lrange $core_flops $first $last]]]
}
lappend chains [settle_end [serpentine [dict get $domains $scan_ring_clock]]]

# wiring
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set scan_enable_net [port_net scan_enable]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set core_box [$block getCoreArea]

set chain_index 0
foreach chain $chains {
  set scan_in_net [port_net "scan_in\[$chain_index\]"]
  set scan_out_name "scan_out\[$chain_index\]"
  set scan_out_net [port_net $scan_out_name]

  # the tie cell that held scan_out low goes, or loses this port
  foreach iterm [$scan_out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set tie [$iterm getInst]
    $iterm disconnect
    set still_used 0
    foreach other [$tie getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set still_used 1
      }
    }
    if {!$still_used} {
      odb::dbInst_destroy $tie
    }
  }

  set previous_net $scan_in_net
  foreach flop $chain {
    [$flop findITerm SI] connect $previous_net
    [$flop findITerm SE] connect $scan_enable_net
    set previous_net [output_net $flop]
  }

  set gate [odb::dbInst_create $block $and_master "scan_out_and_$chain_index"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $scan_out_net
  set pin_box [[lindex [[$block findBTerm $scan_out_name] getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMin] [expr {[$core_box yMin] + 2 * [dbu 0.27]}]
  $gate setPlacementStatus PLACED

  set head [lindex $chain 0]
  set tail [lindex $chain end]
  puts [format "scan stitch: chain %2d  %5d flops  %-8s  first %s  last %s" $chain_index [llength $chain] \
    [expr {$chain_index < $scan_core_chains ? $scan_core_clock : $scan_ring_clock}] [$head getName] [$tail getName]]
  incr chain_index
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages kept off chain ends"

global_connect
save_stage scan_stitch
