# Input port buffers beside their pins
# Global placement pulls some port buffers toward their loads. The wire from
# the pin to such a buffer lies inside the slice, and at the top it counts
# against the pin's budget, while the top's flow sees only the slice's view.
# On the first compact slice the buffer of in_data[82] stood 84 um from its
# pin, and the routed top missed that pin's budget by 12 to 30 ps in two
# slices. Every input buffer farther than 5 um from its pin goes to the row
# under the pin, and detailed placement legalizes it there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {5.0 * $dbu}]
set top_row [expr {[[$block getCoreArea] yMax] - round(0.27 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match input* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - [$pin yMin])}]
  if {$distance <= $reach} {
    continue
  }
  $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [expr {$top_row - [[$inst getMaster] getHeight]}]
  incr moved
  utl::info FLW 945 [format "%s of %s moved %.1f um to its pin" [$inst getName] [$bterm getName] [expr {double($distance) / $dbu}]]
}
utl::info FLW 946 "$moved input port buffers moved to their pins"
