# Placed timing at the slow corner and the figures of the placement
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Setup
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1

# Cells by kind and Vt flavour
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic 0
set all 0
set slvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr all
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "cells %d (logic %d, scan flops %d, SLVT %d = %.1f%% of logic)" $all $logic $flops $slvt [expr {100.0 * $slvt / $logic}]]
puts [format "utilization %.1f%% (cells %.1f um2, macros %.1f um2)" [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

