# Picture of the changed area of the slice, drawn from its DEF, with the
# ECO's new cells highlighted. Highlighting needs the GUI, so this runs under
# openroad -gui on an offscreen display and ends with exit.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

set file [open $::env(PICTURE_CELLS)]
foreach name [split [string trim [read $file]] \n] {
  select -type Inst -name $name -highlight 0
}
close $file
set file [open $::env(PICTURE_AREA)]
set area [string trim [read $file]]
close $file

save_image -area $area -resolution 0.05 \
  -display_option {Layers/* false} -display_option {Tracks/* false} \
  -display_option {Nets/* false} -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
exit
