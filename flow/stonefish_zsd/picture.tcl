# Picture of the placed top from its DEF (openroad -exit, QT_QPA_PLATFORM=offscreen)
# Inputs: PLATFORM_DIR, SLICE_LEF, DEF_FILE and IMAGE_FILE in the environment.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF_FILE)

# The rails and the M8 and M9 straps would hide the cells. Cells are drawn only from about
# 0.2 um a pixel down.
set hidden {}
foreach layer {M1 M2 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$hidden $::env(IMAGE_FILE)
