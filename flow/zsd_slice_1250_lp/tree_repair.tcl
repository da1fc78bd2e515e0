# Memory clock gates on the register tree
# Every SRAM input asks for 50 ps of hold at every corner, about 1,170 inputs
# in all. As in the compact slice, the SRAM clock pins whose inputs miss hold
# are clocked ahead of the registers: each memory clock gate is fed by a
# buffer of its own on the ungated tree, which starts on the net above the
# leaf buffer nearest its pin and moves up the tree, at most to the root
# buffer's net, while the pin's inputs miss sram_hold_goal. Gate and buffer
# stand beside the pin.
# The buffer keeps the tree's loads as the compact slice has them. Hung on the
# tree directly, the gate's 5.9 fF clock pin slowed every subtree below a net
# that took one, and the first low-power slice missed sign-off's port skew
# (49 ps at SS against 40).
set sram_hold_goal 15.0

# Ungated tree, from clk through the tree's buffers alone
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ungated [list $clock_net]
set leaf_buffers {}
for {set index 0} {$index < [llength $ungated]} {incr index} {
  foreach iterm [[lindex $ungated $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set loads [[$inst findITerm Y] getNet]
    lappend ungated $loads
    foreach load [$loads getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        lappend leaf_buffers $inst
        break
      }
    }
  }
}

# Each memory clock gate behind a buffer where the lead buffer would hang
set lead_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set sram_pins {}
foreach entry $::memory_gates {
  lassign $entry iterm gate
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaf_buffers {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set above {}
  set net [[[lindex $best 1] findITerm A] getNet]
  while {$net ne $clock_net} {
    lappend above $net
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
  }

  set index [llength $sram_pins]
  set buffer [odb::dbInst_create $block $lead_buffer memory_clock_buffer_$index]
  set lead [odb::dbNet_create $block memory_clock_$index]
  $lead setSigType CLOCK
  [$buffer findITerm A] connect [lindex $above 0]
  [$buffer findITerm Y] connect $lead
  [$gate findITerm CLK] connect $lead
  foreach inst [list $buffer $gate] {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
  lappend sram_pins [list $iterm $gate $buffer $above]
}
detailed_placement
global_connect

# Constraints after the tree
# Port budgets count from the registers' mean clock arrival, which the SDC
# finds once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lead of the SRAM clocks
proc sram_clock_slack {iterm kind} {
  set macro [get_cells [[$iterm getInst] getName]]
  set clock_pin [get_pins [get_full_name $macro]/[[$iterm getMTerm] getName]]
  set worst ""
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![llength [get_timing_edges -from $clock_pin -to $pin]]} {
      continue
    }
    set slack [get_property $pin slack_$kind]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
for {set round 0} {$round < 8} {incr round} {
  set moved 0
  foreach entry $sram_pins {
    lassign $entry iterm gate buffer above
    set level [lsearch $above [[$buffer findITerm A] getNet]]
    if {[sram_clock_slack $iterm min] < $sram_hold_goal && $level < [llength $above] - 1} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $above [expr {$level + 1}]]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
foreach entry $sram_pins {
  lassign $entry iterm gate buffer above
  set level [lsearch $above [[$buffer findITerm A] getNet]]
  set enable [get_pins [$gate getName]/ENA]
  utl::info FLW 911 [format "%s/%s by %s (%s) and %s on %s, %d levels above the leaves: input hold %.1f ps, setup %.1f ps, enable setup %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gate getName] [[$gate getMaster] getName] [$buffer getName] \
    [[lindex $above $level] getName] $level \
    [sram_clock_slack $iterm min] [sram_clock_slack $iterm max] [get_property $enable slack_max]]
}

# scan_en is left free in the flow, so that hold on the scan paths is
# repaired with the functional paths
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Timing repair after the tree
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
