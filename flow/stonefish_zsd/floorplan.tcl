# Slice placement and the spine band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Slices at the corners of the core
# The south pair stands upright and the north pair is mirrored about x, so every slice turns its pin
# edge to the spine and the pin order along x is the same in all four.
set corners {
    u_slice_0 {west south R0}
    u_slice_1 {east south R0}
    u_slice_2 {west north MX}
    u_slice_3 {east north MX}
}
set slices [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "zsd_slice"} continue
    set inst
}]
if {[llength $slices] != 4} {
    error "floorplan.tcl: found [llength $slices] instances of zsd_slice, not 4"
}
foreach inst $slices {
    set name [$inst getName]
    if {![dict exists $corners $name]} {
        error "floorplan.tcl: no corner for slice $name"
    }
    lassign [dict get $corners $name] side row orient
    set master [$inst getMaster]
    set x [expr {$side eq "west" ? $core_x0 : $core_x1 - [$master getWidth]}]
    set y [expr {$row eq "south" ? $core_y0 : $core_y1 - [$master getHeight]}]
    place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient -exact
    $inst setPlacementStatus LOCKED
}

# Spine band
# Standard cells go only between the two rows of slices. Rows beside the slices, in the channels,
# are taken out, so the channels stay plain routing channels for the clock and the ingress.
set slice_height [[[lindex $slices 0] getMaster] getHeight]
set spine_y0 [expr {$core_y0 + $slice_height}]
set spine_y1 [expr {$core_y1 - $slice_height}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} {
        odb::dbRow_destroy $row
    }
}
puts [format "Spine band %.3f um high, channel %.3f um wide" \
    [expr {double($spine_y1 - $spine_y0) / $dbu}] \
    [expr {double($core_x1 - $core_x0 - 2 * [[[lindex $slices 0] getMaster] getWidth]) / $dbu}]]
