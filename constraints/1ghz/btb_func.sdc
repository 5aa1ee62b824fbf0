# Jararaca-BTB speed grade of release 1.2: functional mode with the core clock at 1.0 GHz

# core clock, 1.0 GHz
create_clock -name clk -period 1000 [get_ports clk]

# configuration ring clock, 100 MHz
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Functional mode: scan_enable is held low, which keeps the scan muxes and
# the test enables of the clock gates off.
set_case_analysis 0 [get_ports scan_enable]

set core_period 1000
source [file join [file dirname [info script]] btb_common.sdc]

# scan ports
# They carry no data in this mode, since every scan mux selects its functional
# input and each scan_out is held at 0, but they keep 40% of the period so that
# no input is left without a delay.
set scan_budget [expr {0.4 * 1000}]
source [file join [file dirname [info script]] btb_scan.sdc]
