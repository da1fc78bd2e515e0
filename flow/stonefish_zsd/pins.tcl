# Top pins: ingress, weights, clock, reset and scan on the south edge, egress on the north edge,
# AHB-Lite on the west edge at the spine

# The flow sources this file inside a procedure, so the procedures below query the
# database themselves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Free tracks of a layer: its routing tracks less those that a supply wire of the grid covers
proc free_tracks {layer_name axis} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set keepout [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set covered {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne $layer} continue
                if {$axis eq "x"} {
                    lappend covered [list [expr {[$wire xMin] - $keepout}] [expr {[$wire xMax] + $keepout}]]
                } else {
                    lappend covered [list [expr {[$wire yMin] - $keepout}] [expr {[$wire yMax] + $keepout}]]
                }
            }
        }
    }
    set covered [lsort -unique $covered]
    set free {}
    foreach track $tracks {
        set hit 0
        foreach span $covered {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                set hit 1
                break
            }
        }
        if {!$hit} {
            lappend free [expr {double($track) / $dbu}]
        }
    }
    return $free
}

# Places pins along one edge, in the order of their targets and each as near its target as the
# others allow, keeping one free track between two pins. pins is a list of {name target} in um
# along the edge, and only tracks between low and high are taken.
proc place_edge_pins {edge layer pins low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]
    set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $dbu}]
    set pin_depth 0.4
    set axis [expr {$edge in {south north} ? "x" : "y"}]
    set tracks [lmap track [free_tracks $layer $axis] {
        if {$track < $low || $track > $high} continue
        set track
    }]
    set last [expr {[llength $tracks] - 1}]
    set pins [lsort -real -index 1 $pins]
    set count [llength $pins]
    if {2 * $count - 1 > $last} {
        error "pins.tcl: [llength $tracks] free tracks on the $edge edge cannot take $count pins"
    }

    # Nearest free track of each target
    set wanted {}
    set index 0
    foreach pin $pins {
        set target [lindex $pin 1]
        while {$index < $last && abs([lindex $tracks [expr {$index + 1}]] - $target) <= abs([lindex $tracks $index] - $target)} {
            incr index
        }
        lappend wanted $index
    }

    # Push apart to every other track, once from each end, and take the middle of the two. The
    # last two passes bring the pins inside the edge's tracks again.
    set forward {}
    set previous -2
    foreach index $wanted {
        set previous [expr {max($index, $previous + 2)}]
        lappend forward $previous
    }
    set backward [lrepeat $count 0]
    set previous [expr {$last + 2}]
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        set previous [expr {min([lindex $wanted $i], $previous - 2)}]
        lset backward $i $previous
    }
    set chosen {}
    set previous -2
    foreach ahead $forward behind $backward {
        set previous [expr {max(($ahead + $behind) / 2, $previous + 2, 0)}]
        lappend chosen $previous
    }
    set previous [expr {$last + 2}]
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        set previous [expr {min([lindex $chosen $i], $previous - 2)}]
        lset chosen $i $previous
    }

    foreach pin $pins index $chosen {
        set at [lindex $tracks $index]
        switch $edge {
            south {
                set location [list $at [expr {$pin_depth / 2}]]
                set size [list $width $pin_depth]
            }
            north {
                set location [list $at [expr {$die_y1 - $pin_depth / 2}]]
                set size [list $width $pin_depth]
            }
            west {
                set location [list [expr {$pin_depth / 2}] $at]
                set size [list $pin_depth $width]
            }
        }
        place_pin -pin_name [lindex $pin 0] -layer $layer -location $location -pin_size $size
    }
}

# x of a slice pin's centre, in um
proc slice_pin_x {slice pin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set iterm [[$block findInst $slice] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "pins.tcl: $slice has no pin $pin"
    }
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Port bits by bus, in index order
set ports [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend ports $bus [list $bit $name]
    } else {
        dict lappend ports $name [list 0 $name]
    }
}
proc bits {ports bus} {
    lmap entry [lsort -integer -index 0 [dict get $ports $bus]] { lindex $entry 1 }
}

# North edge: egress
# Bit i of a mac_ bus belongs to slice i / w, where w is a quarter of the bus, and comes from bit
# i mod w of that slice's out_ bus. It leaves straight above that slice pin, so the bits of the
# west pair, and of the east pair, interleave.
set north {}
foreach bus [lsort [dict keys $ports]] {
    if {![string match mac_* $bus]} continue
    set slice_bus [string map {mac_ out_} $bus]
    set names [bits $ports $bus]
    set width [expr {[llength $names] / 4}]
    foreach name $names {
        regexp {\[(\d+)\]$} $name -> bit
        set slice u_slice_[expr {$bit / $width}]
        set pin [expr {$width == 1 ? $slice_bus : "$slice_bus\[[expr {$bit % $width}]\]"}]
        lappend north [list $name [slice_pin_x $slice $pin]]
    }
}
place_edge_pins north M7 $north 1.0 [expr {$die_x1 - 1.0}]

# South edge: ingress, weights, clock, reset and scan
# Chains 0 to 31 enter straight below their slice's scan pins. The rest form one group about the
# channel between the south slices, with clk in its middle, so that clk goes straight up the channel.
# act_valid and wgt_valid reach every deal buffer or every weight register within the cycle, so the
# controls sit next to clk, and the data bits, the reset and the spine's scan pins further out.
set south {}
foreach bus {scan_in scan_out} {
    foreach name [bits $ports $bus] {
        regexp {\[(\d+)\]} $name -> bit
        if {$bit < 32} {
            lappend south [list $name [slice_pin_x u_slice_[expr {$bit / 8}] "$bus\[[expr {$bit % 8}]\]"]]
        }
    }
}
set act_data [bits $ports act_data]
set west_of_clock [concat act_valid act_ready act_last act_tile [bits $ports act_tag] [lrange $act_data 0 255] \
    rst_n test_mode scan_en [lrange [bits $ports scan_in] 32 39] [lrange [bits $ports scan_out] 32 39]]
set east_of_clock [concat wgt_valid [bits $ports wgt_addr] [bits $ports wgt_data] [lrange $act_data 256 511]]
set channel_x [expr {$die_x1 / 2}]
lappend south [list clk $channel_x]
foreach side {-1 1} names [list $west_of_clock $east_of_clock] {
    set offset 0
    foreach name $names {
        incr offset
        lappend south [list $name [expr {$channel_x + $side * $offset * 0.128}]]
    }
}
place_edge_pins south M7 $south 1.0 [expr {$die_x1 - 1.0}]

# West edge: AHB-Lite at the spine
set ahb [concat hclk hresetn hsel [bits $ports htrans] hwrite [bits $ports hsize] [bits $ports hburst] [bits $ports hprot] hready \
    [bits $ports haddr] [bits $ports hwdata] [bits $ports hrdata] hreadyout hresp]
set spine_middle [expr {$die_y1 / 2}]
set west {}
set offset [expr {-[llength $ahb] / 2.0}]
foreach name $ahb {
    lappend west [list $name [expr {$spine_middle + $offset * 0.096}]]
    set offset [expr {$offset + 1}]
}
place_edge_pins west M4 $west [expr {$spine_middle - 15}] [expr {$spine_middle + 15}]

# Every signal port must have been placed by now
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
