# Picture of the placed top from its DEF (openroad, QT_QPA_PLATFORM=offscreen)
# Inputs: FLOW_HOME, PICTURE_DEF and PICTURE_PNG in the environment, and SLICE_LEF if the slice's
# abstract is not at build/zsd_slice/views/zsd_slice.lef.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : "build/zsd_slice/views/zsd_slice.lef"}]
read_def $::env(PICTURE_DEF)

# The rails and the M8 and M9 straps would hide the cells. Cells are drawn only from about
# 0.2 um a pixel down.
set hidden {}
foreach layer {M1 M2 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$hidden $::env(PICTURE_PNG)
