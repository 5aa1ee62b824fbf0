source [file join [file dirname [info script]] .. flow settings.tcl]

# The router moves neighbours and clock trunks when it repairs around new
# wires, whatever their wire type. In this scratch session, read from the DEF,
# every routed net becomes special with its shapes as special wires, so that
# only the tie nets are routed and every other wire stays where it was.
set stage_dir [file join $build_dir spares]
set report_dir [file join $build_dir reports]
set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [file join $platform_dir lef $master.lef]
}
read_def [file join $stage_dir placed.def]
set block [ord::get_db_block]

proc tie_fail {message} {
  error "tie routes: $message"
}

# held nets as special wires
set held 0
set tie_nets {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      tie_fail "[$net getName] is routed already"
    }
    lappend tie_nets $net
    continue
  }
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        set box [$via getBBox]
      } else {
        set via [$shape getVia]
        set box [$via getBBox]
      }
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "tie routes: $held nets held as special wires, [llength $tie_nets] tie nets to route"

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose
set drc_file [file join $report_dir tie_route_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set drc_report [open $drc_file]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "tie routes: $violations router violations"

set open 0
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open > 0 || $violations > 0} {
  tie_fail "$open tie nets unrouted, $violations router violations"
}
write_def [file join $stage_dir ties.def]
puts "tie routes: routed"
