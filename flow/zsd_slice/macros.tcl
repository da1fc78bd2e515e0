# Macro placement from the data flow: weight banks along the south edge under
# their lanes, entry banks in the middle of the logic band under the in_ pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros stand on the placement sites, so that cut rows and tracks meet them alike
set site_width 0.054
set row_height 0.27
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Banks by the index in their hierarchical names
set weight_banks [dict create]
set entry_banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64"} {
    if {![regexp {lane\D*(\d+)} $name -> lane]} {
      error "weight bank $name carries no lane index"
    }
    dict set weight_banks $lane $name
  } elseif {$master eq "fakeregfile_128x64"} {
    if {![regexp {entry\D*(\d+)} $name -> bank]} {
      error "entry bank $name carries no bank index"
    }
    dict set entry_banks $bank $name
  }
}
if {[lsort -integer [dict keys $weight_banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected weight banks of lanes 0 to 7, found [dict keys $weight_banks]"
}
if {[lsort -integer [dict keys $entry_banks]] ne {0 1 2 3}} {
  error "expected entry banks 0 to 3, found [dict keys $entry_banks]"
}

# Weight banks
# Each facing pair turns its pins inward across an 8 um channel, and two
# pairs stand back to back at each side edge, so no short row is left
# between them. Lanes 0 to 3 fill the west group and lanes 4 to 7 the east.
set weight_width 16.72
set channel 8.0
set x $core_left
foreach lane {0 1 2 3} orient {MY R0 MY R0} gap [list $channel 0 $channel 0] {
  set x [snap_up $x $site_width]
  place_macro -macro_name [dict get $weight_banks $lane] -location [list $x $core_bottom] -orientation $orient -exact
  set x [expr {$x + $weight_width + $gap}]
}
set x $core_right
foreach lane {7 6 5 4} orient {R0 MY R0 MY} gap [list $channel 0 $channel 0] {
  set x [snap_down [expr {$x - $weight_width}] $site_width]
  place_macro -macro_name [dict get $weight_banks $lane] -location [list $x $core_bottom] -orientation $orient -exact
  set x [expr {$x - $gap}]
}

# Entry banks
# Two facing pairs back to back, centred under the in_ pins and halfway up
# the band between the weight banks and the north edge
set in_pins_x {}
foreach bterm [$block getBTerms] {
  if {[string match in_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend in_pins_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set in_centre [expr {[tcl::mathop::+ {*}$in_pins_x] / [llength $in_pins_x]}]
set entry_width 8.36
set entry_height 33.6
set band_bottom [expr {$core_bottom + 42.0}]
set entry_bottom [snap_up [expr {$band_bottom + ($core_top - $band_bottom - $entry_height) / 2}] $row_height]
set x [expr {$in_centre - (4 * $entry_width + 2 * $channel) / 2}]
foreach bank {0 1 2 3} orient {MY R0 MY R0} gap [list $channel 0 $channel 0] {
  set x [snap_up $x $site_width]
  place_macro -macro_name [dict get $entry_banks $bank] -location [list $x $entry_bottom] -orientation $orient -exact
  set x [expr {$x + $entry_width + $gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
