# Scan chains by location and clock gate: the flops are dealt into eight strips
# of equal count from west to east, and each chain runs down one half of its
# strip and back up the other, so that it starts and ends near the north edge.
# Within each half the flops of one clock gate follow each other, because a
# link between two gates' subtrees sees their skew at the scan input's hold
# check, and the repair otherwise pads it with hold buffers. SDFH has only QN,
# so every link inverts.

set block [ord::get_db_block]
set chains 8

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chains} {
  error "only [llength $flops] scan flops for $chains chains"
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

# A half strip by clock gate: the gates in the order of their flops' mean
# height, each gate's flops by height, all going one way
proc by_gate {flops direction} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_gate [[lindex $flop 0] findITerm CLK]] $flop
  }
  set keyed {}
  dict for {gate members} $groups {
    set total 0
    foreach flop $members {
      incr total [lindex $flop 2]
    }
    lappend keyed [list [expr {double($total) / [llength $members]}] [lsort -integer $direction -index 2 $members]]
  }
  set order {}
  foreach group [lsort -real $direction -index 0 $keyed] {
    set order [concat $order [lindex $group 1]]
  }
  return $order
}

# Order of each chain
set by_x [lsort -integer -index 1 $flops]
set count [llength $by_x]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set down [by_gate [lrange $strip 0 [expr {$half - 1}]] -decreasing]
  set up [by_gate [lrange $strip $half end] -increasing]
  set order($chain) [concat $down $up]
}

# Old drivers of scan_out, tie cells or port buffers, go once they drive nothing
proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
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
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_unloaded [$iterm getInst]
      }
    }
  }
}

# Stitch
for {set chain 0} {$chain < $chains} {incr chain} {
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
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength [$old getITerms]] == [llength $drivers] && [llength [$old getBTerms]] == 0} {
    foreach driver $drivers {
      remove_if_unloaded $driver
    }
  }
  utl::info FLW 903 "scan chain $chain: [llength $order($chain)] flops"
}
