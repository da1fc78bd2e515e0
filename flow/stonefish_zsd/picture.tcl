# Picture of the top from its DEF (openroad, QT_QPA_PLATFORM=offscreen)
# Inputs: FLOW_HOME, PICTURE_DEF and PICTURE_PNG in the environment, and SLICE_LEF if the slice's
# abstract is not at build/zsd_slice/views/zsd_slice.lef.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : "build/zsd_slice/views/zsd_slice.lef"}]
read_def $::env(PICTURE_DEF)

# Colours, highlights and labels need the GUI, so the drawing runs inside gui::show, which returns
# at gui::hide. A highlighted wire is one pixel wide and is lost in the cut to 8 colours and at the
# README's size, so the slices and the clock entry buffer also get large black labels.
gui::show {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Supply nets, rails and the spine's own routing off
    # Only M7 stays, drawn faint, because its egress and ingress wires would hide the slices.
    gui::set_display_controls Nets/Power visible false
    gui::set_display_controls Nets/Ground visible false
    foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
        gui::set_display_controls Layers/$layer visible false
    }
    gui::set_display_controls Layers/M7 color "#ff69b428"
    gui::set_display_controls Misc/Instances/Names visible false

    # Slice labels
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "zsd_slice"} {
            continue
        }
        set box [$inst getBBox]
        gui::add_label [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
            [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] [$inst getName] center black 60
    }

    # Clock entry buffer
    # It exists only after the clock tree, so the placed top has no such label.
    set entry [$block findInst clock_entry]
    if {$entry ne "NULL"} {
        gui::highlight_inst clock_entry 1
        gui::highlight_net [[[$entry findITerm A] getNet] getName] 1
        gui::highlight_net [[[$entry findITerm Y] getNet] getName] 1
        set box [$entry getBBox]
        gui::add_label [expr {double([$box xMax]) / $dbu + 2.0}] [expr {double([$box yMin]) / $dbu - 6.0}] \
            clock_entry "left center" black 60
    }

    # Cells are drawn only from about 0.2 um a pixel down.
    save_image -resolution 0.2 $::env(PICTURE_PNG)
    gui::hide
} false
