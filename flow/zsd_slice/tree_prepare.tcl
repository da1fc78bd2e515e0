# Clock tree preparation
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers, so their clock pins leave the clock net here
# and tree_repair.tcl hangs them on the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins $iterm
  }
}

# Every macro is clocked from clk itself, not through a gate or buffer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![llength [lsearch -all -exact [lmap iterm $::sram_clock_pins {$iterm getInst}] $inst]]} {
    error "[$inst getName] has no pin on clk"
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
utl::info FLW 910 "[llength $::sram_clock_pins] SRAM clock pins taken off clk for the tree"

# The platform's clock wire estimate is 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5
