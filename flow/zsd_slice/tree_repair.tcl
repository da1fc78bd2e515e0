# SRAM clock pins on the register tree
# Every SRAM input asks for 50 ps of hold at every corner, about 1,170 inputs
# in all. Rather than pad them with delay cells, the SRAM clock pins whose
# inputs miss hold are clocked ahead of the registers. Each SRAM clock pin gets
# a buffer of its own on the ungated tree, which starts on the net above its
# nearest leaf buffer and moves up the tree, at most to the root buffer's
# net, while the pin's inputs miss sram_hold_goal. The lead comes out of the
# setup slack of those inputs, and hold repair takes what is left.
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

# One buffer for each SRAM clock pin, with the tree's nets above it
set sram_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set sram_pins {}
foreach iterm $::sram_clock_pins {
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
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set output [odb::dbNet_create $block sram_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [lindex $above 0]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend sram_pins [list $iterm $buffer $above]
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
    lassign $entry iterm buffer above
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
  lassign $entry iterm buffer above
  set level [lsearch $above [[$buffer findITerm A] getNet]]
  utl::info FLW 911 [format "%s/%s on %s, %d levels above the leaves: input hold %.1f ps, setup %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[lindex $above $level] getName] $level \
    [sram_clock_slack $iterm min] [sram_clock_slack $iterm max]]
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
