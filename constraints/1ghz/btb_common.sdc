# Constraints of both modes of the 1.0 GHz speed grade. The caller sets
# core_period (ps), the bound of the resets and of the ring crossings.

# clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# port budgets, from the mean clock arrival at the registers
# The budgets are the neighbours' logic in picoseconds and do not scale with the period.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# fetch and prediction, north edge
set fetch_inputs [get_ports {fetch_valid fetch_addr[*]}]
set fetch_outputs [get_ports {fetch_ready pred_*}]
set_input_delay {*}$core_clock -max 500 $fetch_inputs
set_input_delay {*}$core_clock -min 0 $fetch_inputs
set_output_delay {*}$core_clock -max 555 $fetch_outputs
set_output_delay {*}$core_clock -min 0 $fetch_outputs

# update, east edge
set update_inputs [get_ports {upd_valid upd_pc[*] upd_target[*] upd_taken}]
set_input_delay {*}$core_clock -max 610 $update_inputs
set_input_delay {*}$core_clock -min 0 $update_inputs
set_output_delay {*}$core_clock -max 610 [get_ports upd_ready]
set_output_delay {*}$core_clock -min 0 [get_ports upd_ready]

# configuration ring, west edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# asynchronous resets
# Each reset goes straight into a two-flop synchronizer of its own domain,
# so its port is bounded to one core period instead of timed to a clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring crossings
# The exceptions name the clock pins of the launching registers and the data
# pins of the capturing ones, each group checked for its size, so that no
# other path of the two blocks is bounded and no clock gate is named.
proc crossing_pins {patterns pin count} {
  set pins {}
  foreach pattern $patterns {
    foreach found [get_pins -quiet "$pattern/$pin"] {
      lappend pins $found
    }
  }
  if {[llength $pins] != $count} {
    error "crossing pins: [llength $pins] $pin pins of $patterns, expected $count"
  }
  return $pins
}

# ring node to core registers
# The request flag enters a synchronizer, and the command it qualifies is
# held by the ring node until the core has acknowledged it, so these paths
# are bounded to one core period and have no hold check.
set ring_launch [crossing_pins {u_ring.ring_req* u_ring.ring_write* u_ring.ring_addr* u_ring.ring_wdata*} CLK 12]
set core_capture [crossing_pins {u_regs.u_req_sync.first_stage* u_regs.command_* u_regs.region_ring_index*} D 19]
set_max_delay -ignore_clock_latency $core_period -from $ring_launch -to $core_capture
set_false_path -hold -from $ring_launch -to $core_capture

# core registers to ring node
# The acknowledge and busy flags enter synchronizers, and the answer they
# qualify is held by the core until the ring node has withdrawn its request.
set core_launch [crossing_pins {u_regs.core_ack* u_regs.core_busy* u_regs.core_error* u_regs.core_rdata*} CLK 35]
set ring_capture [crossing_pins {u_ring.u_ack_sync.first_stage* u_ring.u_busy_sync.first_stage* u_ring.answer_error* u_ring.answer_data*} D 35]
set_max_delay -ignore_clock_latency $core_period -from $core_launch -to $ring_capture
set_false_path -hold -from $core_launch -to $ring_capture
