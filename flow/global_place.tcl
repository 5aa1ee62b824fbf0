source [file join [file dirname [info script]] settings.tcl]

open_stage scan_swap
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place 1
