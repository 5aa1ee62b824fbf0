source [file join [file dirname [info script]] settings.tcl]

set source_def [setting PICTURE_DEF [stage_file place def]]
set picture [setting PICTURE [file join $build_dir reports placed.png]]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [file join $platform_dir lef $master.lef]
}
read_def $source_def

# placed cells alone, or signal routing on M2 to M7 once routed
set shown {}
if {[setting PICTURE_ROUTING 0]} {
  lappend shown -display_option {Layers/M1 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false}
} else {
  lappend shown -display_option {Layers/* false}
}

file mkdir [file dirname $picture]
save_image -resolution [setting PICTURE_RESOLUTION 0.25] {*}$shown \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $picture
