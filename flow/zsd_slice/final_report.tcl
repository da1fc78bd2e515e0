# Routed timing of one mode at one corner on the extracted parasitics, and
# the figures of the routed slice
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DESIGN_SPEF)

# Setup and hold
puts "mode $::env(REPORT_MODE) corner $::env(REPORT_CORNER)"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1

# Cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
    continue
  }
  incr logic
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d = %.1f%%, cell area %.1f um2" $logic $slvt [expr {100.0 * $slvt / $logic}] $cell_area]
