source [file join [file dirname [info script]] settings.tcl]

set stage [setting NETLIST_STAGE place]
set_thread_count $threads
load_libraries
read_db [stage_file $stage]

# taps and fill carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [stage_file $stage v]
