# Bad input for the targets: on a copy of a placed level, the top's east
# slices stand 5 um further east, or a third of the slice's cells become SLVT
# and its scan_en pin moves to the south edge.
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if {[$block getName] eq "stonefish_zsd"} {
  foreach name {u_slice_1 u_slice_3} {
    set slice [$block findInst $name]
    lassign [$slice getLocation] x y
    $slice setPlacementStatus PLACED
    $slice setLocation [expr {$x + 5 * $dbu}] $y
  }
} else {
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
    if {[incr count] % 3} continue
    set master [$db findMaster ${stem}SL]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
  place_pin -pin_name scan_en -layer M5 -location {100.0 0.15} -pin_size {0.024 0.3}
}

write_db $::env(BAD_DB)
