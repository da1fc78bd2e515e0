# Slice port budgets of a routed top in one corner, with the slices by their views

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(SLICE_VIEW_DIR)/zsd_slice_$::env(REPORT_CORNER).lib
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DESIGN_SPEF)

source [file join [file dirname [info script]] eco_budgets.tcl]
report_slice_budgets "slice budgets of $::env(DESIGN_DB), $::env(REPORT_CORNER) corner" \
  [read_slice_clock $::env(SLICE_CLOCK)]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
