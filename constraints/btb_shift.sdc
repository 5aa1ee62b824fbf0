# core clock, slowed to 100 MHz for shifting
create_clock -name clk -period 10000 [get_ports clk]

# configuration ring clock, 100 MHz
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Shift mode: scan_enable is held high, so every flop takes its scan input
# and the clock gates are open.
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] btb_common.sdc]

# scan chains, south edge, 40% of the period
# Chains 0 to 14 hold core flops and chain 15 the ring node's, so bit 15
# is timed against ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay {*}$core_clock -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]

set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]
