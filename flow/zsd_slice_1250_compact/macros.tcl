# Macro placement of the compact slice from the data flow: weight banks along
# the south edge under their lanes, entry banks in the logic band centred on
# the gap between the two weight-bank groups, then every macro onto the M4
# tracks and clear of its west neighbour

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
# Two back-to-back pairs, halfway up the band between the weight banks and
# the north edge, with banks 1 and 2 facing each other across a channel above
# the gap between lanes 3 and 4, where the logic reaches down to the entry
# banks. Banks 0 and 3 turn their pins outward to the open band. Centred
# under the in_ pins, as in the wider slice, bank 0 would cover the mouth of
# the channel between lanes 2 and 3, whose 278 bank pins have only M5 and M6
# above them, and with the wider slice's two facing pairs the back-to-back
# middle banks would close the gap from above, which left 170 tracks over
# capacity at global route around the entry channels. The check after the
# track moves keeps every entry bank off the mouth of a weight-bank channel.
# The group stands half an M5 strap pitch (0.9 um) east of the gap's centre.
# Centred, and 0.27 um west or 0.27 and 0.54 um east of it, the detailed
# router left 390 to 466 M4 spacing faults along one bank's pin edge, where
# the pins' escapes meet the vias of the M5 straps beside it.
set strap_offset 0.9
set lane3_box [[$block findInst [dict get $weight_banks 3]] getBBox]
set lane4_box [[$block findInst [dict get $weight_banks 4]] getBBox]
set gap_centre [expr {([$lane3_box xMax] + [$lane4_box xMin]) / 2.0 / $dbu}]
set entry_width 8.36
set entry_height 33.6
set band_bottom [expr {$core_bottom + 42.0}]
set entry_bottom [snap_up [expr {$band_bottom + ($core_top - $band_bottom - $entry_height) / 2}] $row_height]
set x [expr {$gap_centre - (4 * $entry_width + $channel) / 2 + $strap_offset}]
foreach bank {0 1 2 3} orient {R0 MY R0 MY} gap [list 0 $channel 0 0] {
  set x [snap_up $x $site_width]
  place_macro -macro_name [dict get $entry_banks $bank] -location [list $x $entry_bottom] -orientation $orient -exact
  set x [expr {$x + $entry_width + $gap}]
}

# Tracks and clearance
# The site and row grid leaves the macros' M4 pins between the M4 tracks, where
# the router finds no access, and puts back-to-back macros 10 to 20 nm apart,
# where their obstructions break M1 to M4 spacing. Each macro moves up by whole
# rows until every horizontal pin is centred on a track, and a macro that stands
# too close east of another then moves east by whole sites.
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lappend macros $inst
  }
}

# Pins on tracks
# R0 and MY, the orientations in use, keep the pins' heights.
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    error "[$inst getName] is placed [$inst getOrient], which this script does not handle"
  }
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getDirection] eq "HORIZONTAL"} {
          lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
          lappend pins [list $origin $step [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  lassign [$inst getLocation] x y
  for {set rows 0} {$rows < 64} {incr rows} {
    set moved [expr {$y + $rows * $row_step}]
    set off 0
    foreach pin $pins {
      lassign $pin origin step centre
      if {($moved + $centre - $origin) % $step} {
        incr off
      }
    }
    if {!$off} {
      break
    }
  }
  if {$off || $moved + [[$inst getMaster] getHeight] > [$core yMax]} {
    error "[$inst getName] finds no row above it that puts its pins on the tracks"
  }
  if {$rows} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $moved
    $inst setPlacementStatus FIRM
    utl::info FLW 905 "[$inst getName] moved up $rows rows onto the tracks"
  }
}

# Clearance between neighbours
# Wide M4 needs 72 nm to any other metal, the most that the obstructions need.
set least_gap [expr {round(0.072 * $dbu)}]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set box [$inst getBBox]
  set push 0
  foreach other $macros {
    set near [$other getBBox]
    if {$other eq $inst || [$near xMin] >= [$box xMin] || [$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} {
      continue
    }
    while {[$box xMin] - [$near xMax] + $push < $least_gap} {
      incr push $site_step
    }
  }
  if {[$box xMax] + $push > [$core xMax]} {
    error "[$inst getName] has no room east of its west neighbour"
  }
  if {$push} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $push}] $y
    $inst setPlacementStatus FIRM
    utl::info FLW 906 "[$inst getName] moved east [expr {$push / double($dbu)}] um, clear of its west neighbour"
  }
}

# Channel mouths
# A weight-bank channel is the gap between two neighbouring banks of one
# group, and its mouth is the stretch of the band right above it.
set weight_boxes {}
foreach lane [dict keys $weight_banks] {
  lappend weight_boxes [[$block findInst [dict get $weight_banks $lane]] getBBox]
}
set weight_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $weight_boxes]
set mouths 0
for {set i 0} {$i < 7} {incr i} {
  set west [lindex $weight_boxes $i]
  set east [lindex $weight_boxes $i+1]
  set width [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
  if {$width < 0.5 || $width > 2 * $channel} {
    continue
  }
  incr mouths
  foreach bank [dict keys $entry_banks] {
    set box [[$block findInst [dict get $entry_banks $bank]] getBBox]
    if {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin]} {
      error "entry bank $bank stands over the mouth of the channel at x [expr {[$west xMax] / double($dbu)}] um"
    }
  }
}
if {$mouths != 4} {
  error "expected four weight-bank channels, found $mouths"
}
utl::info FLW 907 "entry banks clear of the $mouths weight-bank channel mouths"
