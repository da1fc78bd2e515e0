# Room for the later ECO on stealing: the cells around the steal arbiter and
# the configuration decoder stay under 60% density. Their registers, placed by
# the first global placement, mark the areas, and partial blockages of 55% over
# them shape the global placement. The areas are kept as properties of the
# block for the placement report.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(6.0 * $dbu)}]
set least [expr {round(12.0 * $dbu)}]

foreach module {u_steal_arbiter u_config} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match "$module.*" [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {![llength $boxes]} {
    error "no registers of $module to mark the ECO area"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set grow_x [expr {max($margin, ($least - ($x1 - $x0)) / 2)}]
  set grow_y [expr {max($margin, ($least - ($y1 - $y0)) / 2)}]
  set core [$block getCoreArea]
  set x0 [expr {max([$core xMin], $x0 - $grow_x)}]
  set y0 [expr {max([$core yMin], $y0 - $grow_y)}]
  set x1 [expr {min([$core xMax], $x1 + $grow_x)}]
  set y1 [expr {min([$core yMax], $y1 + $grow_y)}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity 55
  odb::dbStringProperty_create $block "eco_area_$module" "$x0 $y0 $x1 $y1"
  utl::info FLW 904 "ECO area for $module: ([expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]) to ([expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]) um at most 55% full"
}
