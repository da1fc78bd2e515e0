# Tap reach: every piece of row, the short ones beside macros included, must
# have a tap cell within 30 um of each of its sites, or the placement check at
# sign-off fails on the cells there

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30 * $dbu}]

set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

set faults 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set centres {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend centres $x
      }
    }
  }
  set edges [list [$box xMin] {*}[lsort -integer $centres] [$box xMax]]
  set far [expr {[llength $centres] == 0}]
  for {set i 1} {$i < [llength $edges] - 2} {incr i} {
    if {[lindex $edges $i+1] - [lindex $edges $i] > 2 * $reach} {
      set far 1
    }
  }
  if {!$far && ([lindex $edges 1] - [lindex $edges 0] > $reach || [lindex $edges end] - [lindex $edges end-1] > $reach)} {
    set far 1
  }
  if {$far} {
    incr faults
    utl::warn FLW 902 "row [$row getName] at y [expr {[$box yMin] / double($dbu)}] um has sites beyond 30 um of a tap"
  }
}
if {$faults} {
  error "$faults rows have sites beyond the tap reach"
}
