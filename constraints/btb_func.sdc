# core clock, 900 MHz
create_clock -name clk -period 1111 [get_ports clk]

# configuration ring clock, 100 MHz
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Functional mode: scan_enable is held low, which keeps the scan muxes and
# the test enables of the clock gates off.
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] btb_common.sdc]

# scan ports
# None is timed here. With scan_enable at 0 no flop selects its scan input
# and each scan_out is held at 0 by its AND gate, so no path runs through
# them in this mode; the shift mode times them.
