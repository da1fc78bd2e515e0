# With every pin fixed the flow places no cells before pin placement, so a
# first global placement here gives the scan flops their places for the stitch.
# The grade keeps no ECO areas and stitches as the slice does.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] .. zsd_slice scan_stitch.tcl]
