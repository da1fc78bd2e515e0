# Scan chains by clock gate and location: the spine's clk flops are taken gate by gate, each
# gate's flops, and the ungated ones in strips 40 um wide, snaking along their rows, and the
# sequence is cut into chains 32 to 38 of equal length. Chain 39 takes all hclk flops. A link
# between two gates' subtrees sees their skew at the scan input's hold check, and the repair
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

# Groups: the flops of one clock gate, or the ungated flops of one strip
set block_dbu [$block getDbUnitsPerMicron]
set strip_width [expr {40 * $block_dbu}]
set groups [dict create]
foreach flop [dict get $flops clk] {
    set gate [clock_gate [[lindex $flop 0] findITerm CLK]]
    if {$gate eq ""} {
        set gate "ungated [expr {[lindex $flop 1] / $strip_width}]"
    }
    dict lappend groups $gate $flop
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

set count [llength $sequence]
if {$count < $clk_chains || [llength [dict get $flops hclk]] == 0} {
    error "scan_stitch.tcl: $count clk flops and [llength [dict get $flops hclk]] hclk flops"
}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set members [lrange $sequence [expr {$chain * $count / $clk_chains}] [expr {($chain + 1) * $count / $clk_chains - 1}]]
    set order([expr {$first_chain + $chain}]) [safe_end $members]
}
set order([expr {$first_chain + $clk_chains}]) [safe_end [snake [dict get $flops hclk]]]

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
foreach chain [lsort -integer [array names order]] {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_if_unloaded [$iterm getInst]
            }
        }
    }
    utl::info FLW 912 "scan chain $chain: [llength $order($chain)] flops"
}
