source [file join [file dirname [info script]] settings.tcl]

open_stage scan_stitch
set_dont_use $dont_use_cells

# repairs skip a port under case analysis, so the enable is freed here to get its buffer tree
unset_case_analysis [get_ports scan_enable]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
read_sdc $sdc_func

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place 1
