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

file mkdir [file dirname $picture]
save_image -resolution [setting PICTURE_RESOLUTION 0.25] \
  -display_option {Layers/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $picture
