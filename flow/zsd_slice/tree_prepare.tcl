# Clock tree preparation
# The tree builder would put the twelve SRAMs on a macro tree of their own,
# clocked well apart from the registers, so their clock pins leave the clock
# net here and tree_repair.tcl hangs them on the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins $iterm
  }
}
if {[llength $::sram_clock_pins] != 16} {
  error "expected 16 SRAM clock pins on clk, found [llength $::sram_clock_pins]"
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
utl::info FLW 910 "[llength $::sram_clock_pins] SRAM clock pins taken off clk for the tree"

# The platform's clock wire estimate is 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5
