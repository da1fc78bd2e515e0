# Clock tree preparation
# Every SRAM clock pin is driven by a memory clock gate of its own. The tree
# builder would balance the gates with the registers, which leaves each pin
# about 80 ps after them at FF and breaks hold on the SRAM inputs, so the
# gates' clock inputs leave the clock net here and tree_repair.tcl feeds each
# one from a lead buffer where the compact slice hangs its SRAM's own.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk wclk rclk}} {
      continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    set gate_clock [$driver findITerm CLK]
    if {[$gate_clock getNet] ne $clock_net} {
      error "[$driver getName] driving [$inst getName]/$pin is not clocked from clk"
    }
    lappend ::memory_gates [list $iterm $driver]
  }
}
if {[llength $::memory_gates] != 16} {
  error "[llength $::memory_gates] memory clock gates found, 16 expected"
}
foreach entry $::memory_gates {
  [[lindex $entry 1] findITerm CLK] disconnect
}
utl::info FLW 910 "[llength $::memory_gates] memory clock gates taken off clk for the tree"

# The platform's clock wire estimate is 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5
