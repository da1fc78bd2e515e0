# Clock tree preparation

# Slice clock pins off clk
# Left on clk, the slices are sinks whose insertion delay the tree builder balances from the port
# on, which clocked the spine's registers 450 ps after clk. tree_repair.tcl feeds them from a
# trunk of their own once the spine's tree is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::slice_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::slice_clock_pins $iterm
  }
}
if {[llength $::slice_clock_pins] != 4} {
  error "expected 4 slice clock pins on clk, found [llength $::slice_clock_pins]"
}
foreach iterm $::slice_clock_pins {
  $iterm disconnect
}
utl::info FLW 930 "[llength $::slice_clock_pins] slice clock pins taken off clk for the tree"

# The platform's clock wire estimate is 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5
