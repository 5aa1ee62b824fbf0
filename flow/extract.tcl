source [file join [file dirname [info script]] settings.tcl]

# Parasitics for hand-off, from the final DEF with the platform's extraction rules.
# The router's own extraction splits the same wires differently between ground and
# coupling capacitance and reads 6.5% more in total, so the views are timed on this one.
set def [setting EXTRACT_DEF [stage_file final def]]
set spef [setting EXTRACT_SPEF [stage_file final rcx.spef]]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [file join $platform_dir lef $master.lef]
}
read_def $def

# via resistances in ohms, as the platform's setRC.tcl gives them in kilohms
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
file mkdir [file dirname $spef]
write_spef $spef
