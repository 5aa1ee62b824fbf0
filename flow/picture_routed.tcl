source [file join [file dirname [info script]] settings.tcl]

set picture [setting PICTURE [file join $root doc layout.png]]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [file join $platform_dir lef $master.lef]
}
read_def [stage_file final def]

# signal routing on M2 to M7, no supplies, no fill
save_image -resolution 0.4 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $picture
