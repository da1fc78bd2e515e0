# Scan chains by clock gate and location. The spine's clk flops are taken in groups of one clock
# gate (or none) and one strip 40 um wide, snaking along their rows, and the groups west to east.
# That sequence is cut into 39 pieces: chains 32 to 38 take one each, and each of the slices'
# chains 0 to 31 takes one behind its slice's scan_out pin, so that every clk chain holds the same
# number of flops. A gate's flops can span the die, and a piece that snaked across it pulled its
# flops, the egress registers among them, away from their pins. Chain 39 keeps the hclk flops
# alone, so no chain crosses a clock and no lockup is needed.
# A link between two gates' subtrees sees their skew at the scan input's hold check, and the repair
# otherwise pads it with hold buffers, so links cross between gates only where a group ends.
# SDFH has only QN, so every link inverts.

set block [ord::get_db_block]
set first_chain 32
set clk_chains 7

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [clock_port [$inst findITerm CLK]]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    return [clock_port $input]
                }
            }
        }
    }
    return ""
}

# Flops by clock, with their centres
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$port', not clk or hclk"
    }
    set box [$inst getBBox]
    dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}

# Snake along the rows: rows from south to north, west to east in even rows and back in odd ones
proc snake {flops} {
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [lindex $flop 2] $flop
    }
    set order {}
    set turn 0
    foreach y [lsort -integer [dict keys $rows]] {
        set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
        set order [concat $order [lsort -integer $direction -index 1 [dict get $rows $y]]]
        incr turn
    }
    return $order
}

# A chain ends on a flop whose output may also be scan_out: not a synchronizer's first stage,
# which must not be sampled, and not a flop that drives a port already.
proc safe_end {order} {
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        set inst [lindex $order $i 0]
        set net [[$inst findITerm QN] getNet]
        if {[string match *first_stage* [$inst getName]]} continue
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} continue
        return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
    error "scan_stitch.tcl: no flop can end the chain"
}

# Clock gate above a clock pin, or none on the ungated tree
proc clock_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    return [clock_gate $input]
                }
            }
        }
    }
    return ""
}

# Groups: the flops of one clock gate, or of none, in one strip
set block_dbu [$block getDbUnitsPerMicron]
set strip_width [expr {40 * $block_dbu}]
set groups [dict create]
foreach flop [dict get $flops clk] {
    set gate [clock_gate [[lindex $flop 0] findITerm CLK]]
    dict lappend groups "$gate [expr {[lindex $flop 1] / $strip_width}]" $flop
}

# Sequence of the groups from west to east by their flops' mean x
set keyed {}
dict for {gate members} $groups {
    set total 0
    foreach flop $members {
        incr total [lindex $flop 1]
    }
    lappend keyed [list [expr {double($total) / [llength $members]}] $gate]
}
set sequence {}
foreach group [lsort -real -index 0 $keyed] {
    set sequence [concat $sequence [snake [dict get $groups [lindex $group 1]]]]
}
utl::info FLW 913 "[dict size $groups] clock groups of clk flops"

if {[llength $sequence] < $first_chain + $clk_chains || [llength [dict get $flops hclk]] == 0} {
    error "scan_stitch.tcl: [llength $sequence] clk flops and [llength [dict get $flops hclk]] hclk flops"
}

# Slice chains
# Flops of each slice chain, read from the grade slice's stitch report. Every slice must have the
# same scan_out pins, since the four are one block.
source [file join [file dirname [info script]] slice_chains.tcl]
set slice_chains {}
foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    set pins 0
    foreach iterm [[$block findInst $slice] getITerms] {
        if {[string match scan_out* [[$iterm getMTerm] getName]]} {
            incr pins
        }
    }
    lappend slice_chains $pins
}
if {[llength [lsort -unique $slice_chains]] != 1 || 4 * [lindex $slice_chains 0] != $first_chain} {
    error "scan_stitch.tcl: the slices have $slice_chains scan_out pins, and chains 0 to [expr {$first_chain - 1}] need [expr {$first_chain / 4}] each"
}
set slice_chain_flops [slice_chain_lengths $::env(SLICE_STITCH_REPORT) [lindex $slice_chains 0]]
utl::info FLW 917 "slice chains of $::env(SLICE_STITCH_REPORT): $slice_chain_flops flops"
set slice_flops 0
set consumers {}
for {set chain 0} {$chain < $first_chain} {incr chain} {
    set slice u_slice_[expr {$chain / 8}]
    set length [lindex $slice_chain_flops [expr {$chain % 8}]]
    set iterm [[$block findInst $slice] findITerm "scan_out\[[expr {$chain % 8}]\]"]
    set box [$iterm getBBox]
    lappend consumers [list $chain [expr {([$box xMin] + [$box xMax]) / 2}] $length $iterm]
    incr slice_flops $length
}
for {set chain $first_chain} {$chain < $first_chain + $clk_chains} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend consumers [list $chain [expr {([$box xMin] + [$box xMax]) / 2}] 0 ""]
}

# Pieces of the sequence, west to east in the order of the chains' pins
set count [llength $sequence]
set total [expr {$count + $slice_flops}]
set chains [llength $consumers]
set start 0
set end_total 0
set index 0
foreach consumer [lsort -integer -index 1 $consumers] {
    lassign $consumer chain - length iterm
    incr index
    set next_total [expr {round(double($index) * $total / $chains)}]
    set size [expr {$next_total - $end_total - $length}]
    set end_total $next_total
    if {$size < 1} {
        error "scan_stitch.tcl: chain $chain gets $size spine flops"
    }
    set order($chain) [safe_end [lrange $sequence $start [expr {$start + $size - 1}]]]
    set head($chain) $iterm
    incr start $size
}
if {$start != $count} {
    error "scan_stitch.tcl: $start of $count clk flops dealt"
}
set order([expr {$first_chain + $clk_chains}]) [safe_end [snake [dict get $flops hclk]]]
set head([expr {$first_chain + $clk_chains}]) ""

# The RTL ties the spine's scan outputs to 0: their tie cells go once they drive nothing.
proc remove_if_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# Stitch
# A slice chain's piece starts on the net of the slice's scan_out pin, which the top port leaves
# for the piece's last flop. That net is renamed, since it no longer reaches the port.
foreach chain [lsort -integer [array names order]] {
    if {$head($chain) eq ""} {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    } else {
        set previous [$head($chain) getNet]
        $previous rename "scan_link_${chain}_slice"
    }
    foreach flop $order($chain) {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${chain}_[$inst getName]"]
            $output connect $net
        }
        set previous [$output getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && $head($chain) eq ""} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_if_unloaded [$iterm getInst]
            }
        }
    }
    if {$head($chain) eq ""} {
        utl::info FLW 912 "scan chain $chain: [llength $order($chain)] flops"
    } else {
        utl::info FLW 914 "scan chain $chain: [llength $order($chain)] spine flops behind [[$head($chain) getInst] getName]/[[$head($chain) getMTerm] getName]"
    }
}
