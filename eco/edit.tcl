# ECO 1: the DISABLE ring register (release 1.1), as edits of the routed 1.0 database
# Sourced by the post-route stage before its repair. Each group below follows
# one statement of eco/rtl.patch; eco/README.rst lists them.

set block [ord::get_db_block]
set db [ord::get_db]
set edit_report [open [file join $build_dir reports eco1_edits.txt] w]
set eco_cells {}
set eco_nets {}

proc eco_fail {message} {
  error "eco1: $message"
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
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
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# driving gate behind a net, through buffers and inverters, and the inversions on the way
proc logic_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $net $inversions]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list $inst $net $inversions]
    }
    incr inversions [is_inverter $inst]
    set net [[single_input $inst] getNet]
  }
  eco_fail "no gate behind [$net getName]"
}

proc new_net {name} {
  global eco_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    eco_fail "net $name exists"
  }
  $net setSigType SIGNAL
  lappend eco_nets $name
  return $net
}

# a new cell beside a reference point, with its pins given as pin net pairs
proc add_cell {master_name name near pins} {
  global eco_cells edit_report
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    eco_fail "instance $name exists"
  }
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  set connections {}
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    lappend connections "$pin=[$net getName]"
  }
  lappend eco_cells $name
  puts $edit_report "add $master_name $name [join $connections]"
  return $inst
}

proc move_load {iterm net} {
  global edit_report
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts $edit_report "reconnect [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to [$net getName]"
}

proc location {inst} {
  return [$inst getLocation]
}

# wires of changed nets are taken up before the incremental global route ends
global_route -start_incremental
set touched_nets {}

# named registers of 1.0
set command_clear [instance {u_regs.command_clear$_SDFF_PP0_}]
set command_write [instance {u_regs.command_write$_SDFF_PP0_}]
set reading [instance {u_regs.reading$_SDFF_PP0_}]
set core_error [instance {u_regs.core_error$_DFF_P_}]
set ring_wdata0 [instance {u_ring.ring_wdata[0]$_DFF_P_}]
set target_hit [instance {u_select.target_hit$_SDFF_PP0_}]
set pred_hit [instance {u_target.pred_hit$_SDFF_PP0_}]
set upd_ready_reg [instance {u_update.u_queue.upd_ready_reg$_SDFF_PP0_}]
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [pin_net [instance "u_regs.command_addr\[$bit\]\$_SDFF_PP0_"] QN]
}
set flop_master SDFHx1_ASAP7_75t_L

# reset and write data bit 0 at command_clear: D = NOR2(ring_wdata[0] QN, reset)
lassign [logic_source [pin_net $command_clear D]] clear_gate clear_d inversions
if {$clear_gate eq "" || $inversions != 0 || ![string match NOR2* [[$clear_gate getMaster] getName]]} {
  eco_fail "command_clear D is not a NOR2 of write data and reset"
}
set reset_net ""
foreach iterm [$clear_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[$iterm getNet] ne [pin_net $ring_wdata0 QN]} {
    set reset_net [$iterm getNet]
  }
}
if {$reset_net eq ""} {
  eco_fail "command_clear's gate has no reset input"
}
lassign [logic_source $reset_net] reset_source reset_root reset_inversions
if {$reset_source eq "" || [$reset_source getName] ne {u_core_reset.u_sync.second_stage$_DFF_P_} || $reset_inversions % 2 != 0} {
  eco_fail "[$reset_net getName] is not the core reset"
}
puts $edit_report "core reset net [$reset_net getName], write data 0 at [$clear_d getName]"

# ring_wdata[1]: loaded from ring_in_data[1] under the request gate, beside bit 0
set ring_data1 ""
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "ring_in_data\[1\]"} {
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] && ![is_inverter [$iterm getInst]]} {
        set ring_data1 [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
}
if {$ring_data1 eq ""} {
  eco_fail "no input buffer on ring_in_data\[1\]"
}
# bit 0 takes its input through a hold cell, and bit 1 gets the same kind
lassign [logic_source [pin_net $ring_wdata0 D]] port_buffer
set hold_cell [[driver_of [pin_net $ring_wdata0 D]] getInst]
if {$port_buffer ne "" || ![string match HB* [[$hold_cell getMaster] getName]]} {
  eco_fail "ring_wdata\[0\] D is not a hold cell behind the port's buffer"
}
set ring_data1_held [new_net eco1_ring_data1_held]
add_cell [[$hold_cell getMaster] getName] eco1_ring_data1_hold [location $hold_cell] [list \
  A $ring_data1 Y $ring_data1_held]
set ring_wdata1_qn [new_net eco1_ring_wdata1_n]
# names keep the database's escaped brackets, as its other registers do
set ring_wdata1 [add_cell $flop_master {u_ring.ring_wdata\[1\]$_DFF_P_} [location $ring_wdata0] [list \
  CLK [pin_net $ring_wdata0 CLK] D $ring_data1_held SE [pin_net $ring_wdata0 SE] QN $ring_wdata1_qn]]

# command_learning: write data bit 1, not reset, under the command gate
set learning_d [new_net eco1_command_learning_d]
set learning_qn [new_net eco1_command_learning_n]
add_cell NOR2x1_ASAP7_75t_R eco1_command_learning_gate [location $command_clear] [list \
  A $ring_wdata1_qn B $reset_net Y $learning_d]
set command_learning [add_cell $flop_master {u_regs.command_learning$_SDFF_PP0_} [location $command_clear] [list \
  CLK [pin_net $command_clear CLK] D $learning_d SE [pin_net $command_clear SE] QN $learning_qn]]

# command address 0x0A: bits 1 and 3 set, the rest clear
set high_zero [new_net eco1_address_high_zero]
set low_ones [new_net eco1_address_bits_1_3]
set disable_address_n [new_net eco1_disable_address_n]
set near_registers [location $command_write]
add_cell AND4x1_ASAP7_75t_R eco1_address_high [list {*}$near_registers] [list \
  A $address_n(4) B $address_n(5) C $address_n(6) D $address_n(7) Y $high_zero]
add_cell NOR2x1_ASAP7_75t_R eco1_address_ones $near_registers [list \
  A $address_n(1) B $address_n(3) Y $low_ones]
add_cell NAND4xp25_ASAP7_75t_R eco1_address_match $near_registers [list \
  A $address_n(0) B $address_n(2) C $low_ones D $high_zero Y $disable_address_n]

# load in the reading cycle of a write to 0x0A
set load_n [new_net eco1_disable_load_n]
set load [new_net eco1_disable_load]
add_cell OR3x1_ASAP7_75t_R eco1_disable_load_gate [location $reading] [list \
  A [pin_net $reading QN] B [pin_net $command_write QN] C $disable_address_n Y $load_n]
add_cell INVx1_ASAP7_75t_R eco1_disable_load_inverter [location $reading] [list A $load_n Y $load]

# DISABLE bits: hold or load, then not reset; clocked with reading
set leaf_clock [pin_net $reading CLK]
set net $leaf_clock
while {[llength [$net getBTerms]] == 0} {
  set source [driver_of $net]
  if {$source eq "" || ![is_buffer [$source getInst]]} {
    eco_fail "[$leaf_clock getName] is not an ungated branch of the clock tree"
  }
  set net [[single_input [$source getInst]] getNet]
}
set bit_source(prediction) [pin_net $command_clear QN]
set bit_source(learning) $learning_qn
set bit_name(prediction) {u_regs.disable_prediction$_SDFFE_PP0P_}
set bit_name(learning) {u_regs.disable_learning$_SDFFE_PP0P_}
foreach field {prediction learning} {
  set held_n($field) [new_net eco1_disable_${field}_next_n]
  set next($field) [new_net eco1_disable_${field}_d]
  set value_n($field) [new_net eco1_disable_${field}_n]
  add_cell AO22x1_ASAP7_75t_R eco1_disable_${field}_mux [location $reading] [list \
    A1 $load A2 $bit_source($field) B1 $load_n B2 $value_n($field) Y $held_n($field)]
  add_cell NOR2x1_ASAP7_75t_R eco1_disable_${field}_gate [location $reading] [list \
    A $held_n($field) B $reset_net Y $next($field)]
  set disable($field) [add_cell $flop_master $bit_name($field) [location $reading] [list \
    CLK $leaf_clock D $next($field) SE [pin_net $command_clear SE] QN $value_n($field)]]
}

# read-back of 0x0A into core_rdata bits 0 and 1
set command_write_value [new_net eco1_command_write]
add_cell INVx1_ASAP7_75t_R eco1_command_write_inverter $near_registers [list \
  A [pin_net $command_write QN] Y $command_write_value]
foreach field {prediction learning} bit {0 1} {
  set data [instance "u_regs.core_rdata\[$bit\]\$_DFF_P_"]
  set read_bit [new_net eco1_read_disable_$field]
  set data_d [new_net eco1_core_rdata${bit}_d]
  set old_d [pin_net $data D]
  add_cell NOR3x1_ASAP7_75t_R eco1_read_${field}_gate [location $data] [list \
    A $command_write_value B $disable_address_n C $value_n($field) Y $read_bit]
  add_cell OR2x2_ASAP7_75t_R eco1_core_rdata${bit}_gate [location $data] [list \
    A $old_d B $read_bit Y $data_d]
  move_load [$data findITerm D] $data_d
  lappend touched_nets $old_d
}

# no error for 0x0A, read or write
set error_d [new_net eco1_core_error_d]
set old_error_d [pin_net $core_error D]
add_cell AND2x2_ASAP7_75t_R eco1_core_error_gate [location $core_error] [list \
  A $old_error_d B $disable_address_n Y $error_d]
move_load [$core_error findITerm D] $error_d
lappend touched_nets $old_error_d

# prediction gate: the inverted show term (reset or no l4 hit) is forced to 1
lassign [logic_source [pin_net $pred_hit D]] show_gate show_n inversions
if {$show_gate eq "" || $inversions % 2 != 1} {
  eco_fail "pred_hit D is not an inversion of a gate"
}
set hit_input 0
foreach iterm [$show_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq [pin_net $target_hit QN]} {
    set hit_input 1
  }
}
if {!$hit_input || ![string match OR2* [[$show_gate getMaster] getName]]} {
  eco_fail "the gate behind pred_hit D is not an OR2 of reset and target_hit"
}
set prediction_value [new_net eco1_disable_prediction]
set show_gated_n [new_net eco1_show_n]
add_cell INVx2_ASAP7_75t_R eco1_disable_prediction_inverter [location $disable(prediction)] [list \
  A $value_n(prediction) Y $prediction_value]
set show_loads {}
foreach iterm [$show_n getITerms] {
  if {[$iterm isInputSignal]} {
    lappend show_loads $iterm
  }
}
add_cell OR2x2_ASAP7_75t_R eco1_show_gate [location $show_gate] [list \
  A $show_n B $prediction_value Y $show_gated_n]
foreach iterm $show_loads {
  move_load $iterm $show_gated_n
}
lappend touched_nets $show_n
puts $edit_report "show term [$show_n getName] at [$show_gate getName], [llength $show_loads] loads moved"

# queue gate: the registered input of the push AND is 0 while learning is off
set valid_port [$block findBTerm upd_valid]
set push_gate ""
foreach iterm [[$valid_port getNet] getITerms] {
  set buffer [$iterm getInst]
  if {[$iterm isInputSignal] && [is_buffer $buffer] && ![is_inverter $buffer]} {
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend push_gate $load
      }
    }
  }
}
if {[llength $push_gate] != 1 || ![string match AND2* [[[[lindex $push_gate 0] getInst] getMaster] getName]]} {
  eco_fail "upd_valid does not reach exactly one AND2"
}
set push [[lindex $push_gate 0] getInst]
set ready_pin ""
foreach iterm [$push getITerms] {
  if {[$iterm isInputSignal] && $iterm ne [lindex $push_gate 0]} {
    set ready_pin $iterm
  }
}
set ready_net [$ready_pin getNet]
set source [driver_of $ready_net]
set inversions 0
set net $ready_net
while {$source ne "" && [is_buffer [$source getInst]]} {
  incr inversions [is_inverter [$source getInst]]
  set net [[single_input [$source getInst]] getNet]
  set source [driver_of $net]
}
if {$source eq "" || [$source getInst] ne $upd_ready_reg || $inversions % 2 != 1} {
  eco_fail "the push AND's other input is not upd_ready_reg"
}
# the flip-flop stays on its local loads, and two buffers carry the bit across the core
set learning_near [new_net eco1_disable_learning_near_n]
set learning_far [new_net eco1_disable_learning_far_n]
lassign [location $disable(learning)] flop_x flop_y
lassign [location $push] push_x push_y
add_cell BUFx4f_ASAP7_75t_R eco1_disable_learning_buffer [location $disable(learning)] [list \
  A $value_n(learning) Y $learning_near]
add_cell BUFx4f_ASAP7_75t_R eco1_disable_learning_repeater [list [expr {($flop_x + $push_x) / 2}] [expr {($flop_y + $push_y) / 2}]] [list \
  A $learning_near Y $learning_far]
set ready_gated [new_net eco1_ready_learning]
add_cell AND2x2_ASAP7_75t_R eco1_push_gate [location $push] [list \
  A $ready_net B $learning_far Y $ready_gated]
move_load $ready_pin $ready_gated
lappend touched_nets $ready_net
puts $edit_report "push [$push getName]: ready [$ready_net getName] gated"

# scan: the new core flops follow command_clear, ring_wdata[1] follows ring_wdata[0]
proc next_scan_input {flop} {
  # the following flop's SI, through buffers on the chain
  set queue [list [pin_net $flop QN]]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_buffer $inst] && ![is_inverter $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    eco_fail "[$flop getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc stitch_after {flop new_flops} {
  global touched_nets
  set successor [next_scan_input $flop]
  set chain_net [$successor getNet]
  lappend touched_nets $chain_net
  foreach new $new_flops {
    [$new findITerm SI] connect $chain_net
    set chain_net [pin_net $new QN]
  }
  move_load $successor $chain_net
}

stitch_after $command_clear [list $command_learning $disable(prediction) $disable(learning)]
stitch_after $ring_wdata0 [list $ring_wdata1]

# clock nets that gain a sink, and the core reset net that gains loads
lappend touched_nets [pin_net $command_clear CLK] $leaf_clock [pin_net $ring_wdata0 CLK] $reset_net \
  [pin_net $command_clear SE] [pin_net $ring_wdata0 SE] $ring_data1 [pin_net $reading QN] \
  [pin_net $command_write QN] [pin_net $command_clear QN]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend touched_nets $address_n($bit)
}

# new cells into free sites, every other cell held in place
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach name $eco_cells {
  set inst [instance $name]
  puts $edit_report [format "place %s at %.3f %.3f" $name \
    [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}]]
}

set rerouted 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
puts $edit_report "edits: [llength $eco_cells] cells, [llength $eco_nets] nets added, $rerouted nets taken up"

# The constraints are read again so that their cell queries, such as the
# exceptions of the ring crossing, take in the new registers.
read_sdc $sdc_func
repair_constraints

# The repair that follows works on the ECO's own nets only: every 1.0 cell keeps
# its size and every 1.0 net its buffers. Left free, the repair buffers about a
# thousand scan paths of 1.0 that met hold at sign-off, since it times them on
# the global route's estimate rather than on the extraction.
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells [$inst getName]] < 0} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $eco_nets [$net getName]] < 0 && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
close $edit_report
puts "eco1: [llength $eco_cells] cells added by the edits"
