# gatesyn tools/synth.tcl PLATFORM OUT SDC SOURCES..
lassign $argv platform out sdc
set sources [lrange $argv 3 end]
set libraries $platform/lib/NLDM
file mkdir $out
file delete $out/btb.v

set_thread_count 8

# slow corner, LVT and SLVT
# The first library sets the units (ps, fF), so the macros' views in ns come last.
foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach flavour {LVT SLVT} {
        read_liberty [glob $libraries/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}

# the port driver of the constraints is an RVT buffer, read for its timing only
read_liberty [glob $libraries/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]

# macros
read_liberty $libraries/fakeram_256x128.lib
read_liberty $libraries/fakeram_256x64.lib

# cells barred
# Flops are kept to DFFHQN, which the layout swaps for its scan twin SDFH.
# Scan flops and clock gates come only from the layout and the RTL.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
    SDF* ICG*
    DFFHQx4* DFFL* DFFASR* DHL* DLL*
}

# SLVT share
# An SLVT cell is priced 4% larger than its LVT twin, which left about 3% of
# the cells in SLVT (0 gave 5.5%, 0.2 gave 1%). The specification allows 32%.
set slvt_limit 0.32
set_layout_estimate -figures {leak_price 0.04}

# registers as written, for the register-by-register checks after layout
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}

read_rtl -top btb {*}$sources
link_design btb

# the instantiated clock gates stay as they are
set_dont_touch [get_cells -hierarchical *.u_icg]

read_sdc -read_dir /opt/signoff $sdc

file delete -force $out/stages
synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record -flat $out/registers.tsv

# cells by threshold flavour
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 lvt 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    dict incr counts total
    if {[string match DFF* $master]} { dict incr counts flops }
    if {[string match ICG* $master]} { dict incr counts clock_gates }
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    } elseif {[string match *_ASAP7_75t_L $master]} {
        dict incr counts lvt
    }
}
set share [expr {double([dict get $counts slvt]) / max(1, [dict get $counts total])}]

set lines {}
dict for {name value} $counts { lappend lines [format "%-12s %8d" $name $value] }
lappend lines [format "%-12s %8.1f" cell_um2 $cell_area]
lappend lines [format "%-12s %8.1f" macro_um2 $macro_area]
lappend lines [format "%-12s %8.3f" slvt_share $share]
lappend lines [format "%-12s %8.3f" slvt_limit $slvt_limit]
set summary [open $out/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

if {$share > $slvt_limit} {
    error "SLVT share [format %.3f $share] is over $slvt_limit; raise leak_price"
}

write_netlist $out/btb.v
