# Netlist of the repaired top for the equivalence check. The scan outputs,
# which the RTL ties low or takes from the slices and the stitch drives, come
# off this copy, and so do taps, fillers and decaps, which have no function.
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
set cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend cells [$master getName]
    }
  }
}
write_verilog -remove_cells $cells $::env(NETLIST)
