# Bump sources of the top's supplies, from its M9 straps
# Writes BUMP_TOML, the sign-off sources (layer, x, y on the straps under each pad), and
# BUMP_DIR/NET.vsrc for analyze_power_grid at the typical corner's 0.7 V. Inputs: ODB_FILE,
# BUMP_TOML and BUMP_DIR.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Bump rows
# Every M9 strap carries one bump a row, and the rows stand 35 um apart about the die's centre
# line, so the bumps of one net are 35 um apart both ways. A pad is 16 um across, and sign-off
# takes five points on the strap under it.
set pitch 35.0
set rows {}
for {set y [expr {$die_y1 / 2 - $pitch * floor(($die_y1 / 2 - 8.0) / $pitch)}]} {$y <= $die_y1 - 8.0} {set y [expr {$y + $pitch}]} {
    lappend rows $y
}

set toml [open $::env(BUMP_TOML) w]
puts $toml "\[power\]"
foreach {net_name volts} {VDD 0.70 VSS 0.0} {
    set net [$block findNet $net_name]
    set points {}
    set bumps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            foreach y $rows {
                lappend bumps [format "%.3f, %.3f, 16.0, %.2f" $x $y $volts]
                foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
                    lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
                }
            }
        }
    }
    if {[llength $bumps] == 0} {
        error "bumps.tcl: net $net_name has no M9 strap"
    }
    puts $toml "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
    set vsrc [open [file join $::env(BUMP_DIR) $net_name.vsrc] w]
    puts $vsrc [join $bumps "\n"]
    close $vsrc
    utl::info FLW 921 "$net_name: [llength $bumps] bumps in [llength $rows] rows"
}
close $toml
