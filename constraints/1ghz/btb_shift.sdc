# Jararaca-BTB speed grade of release 1.2: shift mode

# core clock, slowed to 100 MHz for shifting
create_clock -name clk -period 10000 [get_ports clk]

# configuration ring clock, 100 MHz
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Shift mode: scan_enable is held high, so every flop takes its scan input
# and the clock gates are open.
set_case_analysis 1 [get_ports scan_enable]

# The crossings keep the bound of one functional core period.
set core_period 1000
source [file join [file dirname [info script]] btb_common.sdc]

# scan chains, south edge, 40% of the period
set scan_budget [expr {0.4 * 10000}]
source [file join [file dirname [info script]] btb_scan.sdc]
