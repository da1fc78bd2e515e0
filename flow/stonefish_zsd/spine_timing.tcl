# Worst setup and hold slack of a routed top at one corner, on extracted wires.
# The timer takes the extraction as the flow's finish stage does, through a
# SPEF file: the result handed over directly read the hold at the slice scan
# inputs 38 ps worse than the flow's own SPEF of the same layout.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(SLICE_VIEW_DIR)/zsd_slice_$::env(REPORT_CORNER).lib
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
puts [format "repair: %s, %s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" $::env(REPORT_TITLE) \
  $::env(REPORT_CORNER) [sta::worst_slack -max] [sta::worst_slack -min]]
