# All pins are fixed before placement, so the flow places no cells ahead of pin placement. A first
# global placement here gives the scan flops the places by which the chains are stitched.

# Configuration registers
# The registers that feed cfg_addr, cfg_wdata and cfg_valid of all four slices are held in a region
# of the spine midway between the west and east slices' configuration pins. Left free, the placer
# keeps them at the AHB end, 270 um from the east slices, and the slice's threshold path at 800 ps
# takes cfg_addr only within 359 ps of the clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_x {}
foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    foreach iterm [[$block findInst $slice] getITerms] {
        if {[string match cfg_* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set south_top [[[$block findInst u_slice_0] getBBox] yMax]
set north_bottom [[[$block findInst u_slice_2] getBBox] yMin]
set centre_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
# The region is 4 um wide, room for its 26 flops several times over. Other cells keep out of it,
# and at 12 um it pushed the ingress and deal buffer cells into the columns beside it, where the
# global route overflowed by 629 tracks, against 371 at 4 um.
set half_width [expr {2 * $dbu}]
set region [odb::dbRegion_create $block cfg_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $half_width}] [expr {$south_top + $dbu}] \
    [expr {$centre_x + $half_width}] [expr {$north_bottom - $dbu}]
set group [odb::dbGroup_create $region cfg_registers]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_core_status.cfg_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "first_place.tcl: no configuration register found"
}
utl::info FLW 916 "$members configuration registers held about x = [expr {double($centre_x) / $dbu}] um"

global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] scan_stitch.tcl]
