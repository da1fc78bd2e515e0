# Netlist and parasitics of a level's layout for the scan and flat timing checks
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Cells with supply pins alone (taps, fill, decaps) stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# Parasitics extracted from the routes, or estimated from the placement before
# the design is routed
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
} elseif {$::env(PARASITICS) eq "estimated"} {
  estimate_parasitics -placement -spef_file $::env(SPEF)
} else {
  error "PARASITICS is '$::env(PARASITICS)', not extracted or estimated"
}
