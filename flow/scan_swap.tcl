source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
load_libraries
read_db [stage_file power_grid]

set block [ord::get_db_block]
set db [ord::get_db]
set swapped {}
set inverted 0
set no_twin {}
set scan_enable_net [[$block findBTerm scan_enable] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_enable]
  [$block findBTerm scan_enable] connect $scan_enable_net
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set old_name [$master getName]
  set twin [scan_twin $old_name]
  if {$twin eq ""} {
    if {[string match {DFF*} $old_name] || [string match {DHL*} $old_name] || [string match {DLL*} $old_name]} {
      dict incr no_twin $old_name
    }
    continue
  }
  lassign $twin twin_name needs_inverter
  set twin_master [$db findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    error "scan twin $twin_name of $old_name is not in the libraries"
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin_master $name]
  if {$group ne "NULL"} {
    $group addInst $new
  }

  foreach pin {CLK D} {
    if {[dict exists $connections $pin]} {
      [$new findITerm $pin] connect [dict get $connections $pin]
    }
  }
  # DFFHQx4 has Q, every SDFH only QN: an inverter restores the polarity
  if {$needs_inverter} {
    if {[dict exists $connections Q]} {
      set vt [lindex [split $twin_name _] end]
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inv]
      set qn_net [odb::dbNet_create $block ${name}_qn]
      [$new findITerm QN] connect $qn_net
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect [dict get $connections Q]
      incr inverted
    }
  } elseif {[dict exists $connections QN]} {
    [$new findITerm QN] connect [dict get $connections QN]
  }
  # until the chains are stitched each flop shifts into itself, so no scan pin is left open
  set qn_net [[$new findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$new findITerm QN] connect $qn_net
  }
  [$new findITerm SE] connect $scan_enable_net
  [$new findITerm SI] connect $qn_net
  dict incr swapped "$old_name -> $twin_name"
}

global_connect

dict for {pair count} $swapped {
  puts [format "scan swap: %6d  %s" $count $pair]
}
puts "scan swap: $inverted flops needed an output inverter"
dict for {master count} $no_twin {
  puts [format "scan swap: %6d  %s left as is, no scan twin" $count $master]
}
if {[dict size $no_twin] > 0} {
  error "sequential cells without a scan twin remain"
}

save_stage scan_swap
