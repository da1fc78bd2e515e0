# Routed timing of the top in one mode and corner, with the slices by their views, and its figures
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set views [expr {[info exists ::env(SLICE_VIEW_DIR)] ? $::env(SLICE_VIEW_DIR) : "build/zsd_slice/views"}]
read_liberty $views/zsd_slice_$::env(REPORT_CORNER).lib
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

# Clock arrivals
# The spine's mean register arrival against each slice's clock pin
puts [format "spine registers, mean clk arrival %.1f ps" [mean_clock_arrival clk]]
foreach pin [get_pins u_slice_*/clk] {
  puts [format "%s arrival %.1f to %.1f ps, slew %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# Cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  incr logic
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d = %.1f%%, cell area %.1f um2" $logic $slvt [expr {100.0 * $slvt / $logic}] $cell_area]
