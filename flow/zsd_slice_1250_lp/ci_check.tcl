# CI's checks of the low-power slice: the spare rule on the placed database,
# then the slice's own checks on a copy without the spare cells. A spare flop has
# no clock until an ECO uses it, and check_setup would count it unclocked.
source $::env(SPARE_CHECK)
puts [format "ci_check: %d spare groups within the rule, farthest logic cell %.1f um from a group" [dict size $groups] $farthest]

set block [ord::get_db_block]
set spares [lmap inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set inst
}]
set ties [lmap net [$block getNets] {
  if {![string match spare_*_tie_low [$net getName]]} continue
  set net
}]
foreach object [concat $spares $ties] {
  $object setDoNotTouch 0
}
foreach net $ties {
  odb::dbNet_destroy $net
}
foreach inst $spares {
  odb::dbInst_destroy $inst
}
set copy [file join [file dirname [file normalize $::env(DESIGN_DB)]] 3_3_place_gp_ci.odb]
write_db $copy

set ::env(DESIGN_DB) $copy
puts [exec [info nameofexecutable] -threads 4 -exit [file join [file dirname [info script]] ci_check_slice.tcl] 2>@1]
file delete $copy
