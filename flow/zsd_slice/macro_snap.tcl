# Macros on the routing tracks and clear of each other
# macros.tcl places the macros exactly on the site and row grid, which leaves
# their M4 pins between the M4 tracks, where the router finds no access, and
# puts back-to-back macros 10 to 20 nm apart, where their obstructions break
# M1 to M4 spacing. Each macro moves up by whole rows until every horizontal
# pin is centred on a track, and a macro that stands too close east of
# another then moves east by whole sites. This runs before taps and grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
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
    set moved [expr {$y + $rows * $row_height}]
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
      incr push $site_width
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
