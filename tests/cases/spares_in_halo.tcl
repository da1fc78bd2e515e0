# Spare group g00 moved to stand 0.3 um above the first SRAM, inside its halo
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
    break
  }
}
set group [lmap inst [$block getInsts] {
  if {![string match spare_g00_* [$inst getName]]} continue
  set inst
}]
if {$sram eq "" || ![llength $group]} {
  error "no SRAM or no spare group g00 in $::env(DESIGN_DB)"
}

set left [tcl::mathfunc::min {*}[lmap inst $group {[$inst getBBox] xMin}]]
set bottom [tcl::mathfunc::min {*}[lmap inst $group {[$inst getBBox] yMin}]]
set box [$sram getBBox]
set dx [expr {[$box xMin] + 2 * $dbu - $left}]
set dy [expr {[$box yMax] + round(0.3 * $dbu) - $bottom}]
foreach inst $group {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}
puts "moved [llength $group] cells of spare group g00 above [$sram getName]"
write_db $::env(BAD_DB)
