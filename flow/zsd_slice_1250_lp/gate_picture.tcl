# Picture of the routed low-power slice with its memory clock gates
# highlighted, each with its SRAM. Highlighting needs the GUI, so this runs
# under openroad -gui on an offscreen display.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      select -type Inst -name [$inst getName] -highlight 0
      incr gates
      break
    }
  }
}
if {$gates != 16} {
  error "$gates memory clock gates found, 16 expected"
}

# The whole die, cells and macros only
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -resolution 0.2 \
  -display_option {Layers/* false} -display_option {Tracks/* false} \
  -display_option {Nets/* false} -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
exit
