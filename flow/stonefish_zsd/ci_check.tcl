# Checks of the globally placed top for CI, in the mode of one SDC; exits 1 on any fault
# Inputs: DESIGN_DB, LIB_FILES and CHECK_SDC in the environment, and SLICE_SLOW_LIB if the slice's
# view is not at build/zsd_slice/views/zsd_slice_slow.lib.

set faults 0
proc fault {text} {
    puts "FAULT: $text"
    incr ::faults
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set slice_lib [expr {[info exists ::env(SLICE_SLOW_LIB)] ? $::env(SLICE_SLOW_LIB) : "build/zsd_slice/views/zsd_slice_slow.lib"}]
read_liberty $slice_lib
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}

# Constraints
# Every name in the SDC must match, and check_setup must find nothing: no unconstrained endpoint,
# no input or output without a delay, no unclocked register and no loop.
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
check_setup -verbose
set said [utl::redirectStringEnd]
foreach line [split $said "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        fault "constraints: $line"
    }
}
puts "ci_check: constraints of [file tail $::env(CHECK_SDC)] read and checked"

set core [$block getCoreArea]

# Slices
set corners {
    u_slice_0 {west south R0}
    u_slice_1 {east south R0}
    u_slice_2 {west north MX}
    u_slice_3 {east north MX}
}
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices $inst
    }
}
if {[lsort [lmap inst $slices {$inst getName}]] ne [dict keys $corners]} {
    fault "macros are [lmap inst $slices {$inst getName}], not the four slices"
}
foreach inst $slices {
    set name [$inst getName]
    if {![dict exists $corners $name]} continue
    lassign [dict get $corners $name] side row orient
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        fault "$name is [$inst getOrient], not $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is [$inst getPlacementStatus], not fixed"
    }
    set x [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    set y [expr {$row eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
    if {!$x || !$y} {
        fault "$name is not in the $row-$side corner of the core"
    }
}
set slice_width [[[lindex $slices 0] getMaster] getWidth]
set slice_height [[[lindex $slices 0] getMaster] getHeight]
set channel [um [expr {[$core dx] - 2 * $slice_width}]]
set spine [um [expr {[$core dy] - 2 * $slice_height}]]
if {$channel <= 0 || $channel > 12.0} {
    fault "channel between the slices of a row is $channel um, against at most 12 um"
}
if {$spine < 30.0 || $spine > 40.0} {
    fault "spine band is $spine um high, against 30 to 40 um"
}
puts [format "ci_check: channel %.3f um, spine band %.3f um" $channel $spine]

# Spine band
# Rows lie only in the band, and its cells stay below 55%, which leaves room for the clock
# tree, the repairs and the hold buffers within a routable density.
set band_y0 [expr {[$core yMin] + $slice_height}]
set band_y1 [expr {[$core yMax] - $slice_height}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_y0 || [$box yMax] > $band_y1} {
        fault "row [$row getName] lies beside a slice"
    }
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$inst getPlacementStatus] eq "NONE"} {
        fault "[$inst getName] is not placed"
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $row_area}]
if {$utilization > 0.55} {
    fault [format "spine band utilization %.1f%%, against at most 55%%" [expr {100 * $utilization}]]
}
puts [format "ci_check: spine band utilization %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" \
    [expr {100 * $utilization}] $cell_area $row_area]

# Pins by side and layer
set die [$block getDieArea]
set ahb {hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready hrdata hreadyout hresp}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} bus
    if {[string match mac_* $bus]} {
        set want {north M7}
    } elseif {$bus in $ahb} {
        set want {west M4}
    } else {
        set want {south M7}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
            if {[list $side $layer] ne $want} {
                fault "$name is on the $side edge on $layer, not [join $want { edge on }]"
            }
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        fault "$name has no pin"
    }
}

# Supplies
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getSWires]] == 0} {
        fault "supply net $net_name has no grid"
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
puts "ci_check: $unconnected supply pins unconnected"

# Layers
# Signals route on M2 to M7 and the grid alone uses M8 and M9.
set config [read [open [file join [file dirname [file normalize [info script]]] config.mk]]]
foreach {variable layer} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![regexp "export $variable = (\\S+)" $config -> value] || $value ne $layer} {
        fault "$variable is not $layer in config.mk"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getSWires]] > 0} {
        fault "signal net [$net getName] has special wires"
    }
}

# Scan chains
# Chains 32 to 38 hold clk flops and chain 39 the hclk flops. Each runs from its scan_in port
# through SI and QN to its scan_out port, every scan flop is in one chain, and no chain ends
# on a synchronizer's first stage.
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
# Next link of a chain from a net: the SI pin that it reaches through the buffers and
# inverters that placement and repair put in, or else the net of a scan_out port that it
# reaches, or else nothing.
proc next_link {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list [$iterm getInst] $net]
        }
    }
    if {[lsearch -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_out*] >= 0} {
        lappend ends $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lassign [next_link [$output getNet]] found end
            if {$found ne ""} {
                return [list $found $end]
            }
            if {$end ne ""} {
                lappend ends $end
            }
        }
    }
    return [list "" [lindex $ends 0]]
}
for {set chain 32} {$chain < 40} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
        lassign [next_link $net] next net
        if {$next eq ""} break
        set name [$next getName]
        if {[dict get $scan_flops $name]} {
            fault "chain $chain meets $name a second time"
            break
        }
        dict set scan_flops $name 1
        set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
        if {$clocks ne [expr {$chain < 39 ? "clk" : "hclk"}]} {
            fault "chain $chain holds $name, clocked by '$clocks'"
        }
        incr length
        set last $name
        set net [[$next findITerm QN] getNet]
    }
    if {$net eq "" || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] < 0} {
        fault "chain $chain does not reach scan_out\[$chain\] after $last"
    }
    if {[string match *first_stage* $last]} {
        fault "chain $chain ends on the synchronizer stage $last"
    }
    puts "ci_check: chain $chain, $length flops"
}
dict for {name seen} $scan_flops {
    if {!$seen} {
        fault "scan flop $name is in no chain"
    }
}

if {$faults > 0} {
    puts "ci_check: $faults faults"
    exit 1
}
puts "ci_check: all checks pass"
