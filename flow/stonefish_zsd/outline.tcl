# Top outline from the slice abstract: prints the die and core areas in um

set lef [lindex $argv 0]
set text [read [open $lef]]
set start [string first "MACRO zsd_slice" $text]
if {$start < 0 || ![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [string range $text $start end] -> width height]} {
    puts stderr "outline.tcl: no SIZE of zsd_slice in $lef"
    exit 1
}

# Grids
# Slice origins sit on 0.432 um in x, the common multiple of the site (0.054) and the M5 pitch (0.048),
# so the slices' M5 pins land on the top's M5 tracks. In y they sit on two rows (0.54 um).
set x_grid 0.432
set y_grid 0.54
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Margins, channel and spine
# The channel between the two slices of a row is 10 um (the specification allows 12). The spine
# band is 36.18 um (67 rows): at 34.02 um its horizontal buses overflowed global routing by 158
# tracks about the centre, at 36.18 um by 3.
set margin_x [snap 2.16 $x_grid]
set margin_y [snap 2.16 $y_grid]
set channel 10.0
set spine 36.18

set core_x0 $margin_x
set core_y0 $margin_y
set east_x [snap [expr {$core_x0 + $width + $channel}] $x_grid]
set core_x1 [expr {$east_x + $width}]
set core_y1 [expr {$core_y0 + 2 * $height + $spine}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

puts [format "0 0 %.3f %.3f %.3f %.3f %.3f %.3f" $die_x1 $die_y1 $core_x0 $core_y0 $core_x1 $core_y1]
