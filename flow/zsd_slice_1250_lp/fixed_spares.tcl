# Spare groups as fixed clusters
# The groups are built on the spare grid, which does not see the tap cells or
# the cells' blocked layers. Each group moves to the nearest place where no
# cell of it overlaps a fixed cell or another group and every cell stays on a
# row. The placement check then names any group cell that the detailed placer
# would refuse (a blocked layer under a flop), and that group moves on. The
# groups then stand fixed. Left placed, the detailed placer is free to spread
# a group: at the compact top one named group was spread over 10.2 x 11.1 um
# in one run and not in the next.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

array unset row_spans
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Cells of each group, with their places as built
array unset group_cells
array unset built_place
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] - group]} {
    lappend group_cells($group) $inst
    set built_place([$inst getName]) [$inst getLocation]
  }
}
if {![array size group_cells]} {
  error "no spare group to fix"
}

# Fixed cells, in bins of 10 um
set bin [expr {10 * $dbu}]
array unset obstacles
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![info exists built_place([$inst getName])]} {
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        lappend obstacles($i,$j) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# Whether a group fits moved by dx and dy from where it was built, beside the
# boxes of the groups already placed
proc spare_fits {cells dx dy taken} {
  upvar 1 obstacles obstacles row_spans row_spans bin bin built_place built_place
  foreach inst $cells {
    set box [$inst getBBox]
    lassign $built_place([$inst getName]) x y
    set x0 [expr {$x + $dx}]
    set x1 [expr {$x0 + [$box dx]}]
    set y0 [expr {$y + $dy}]
    set y1 [expr {$y0 + [$box dy]}]
    set on_row 0
    if {[info exists row_spans($y0)]} {
      foreach span $row_spans($y0) {
        if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
          set on_row 1
        }
      }
    }
    if {!$on_row || [spare_overlaps $x0 $y0 $x1 $y1 $taken]} {
      return 0
    }
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        if {[info exists obstacles($i,$j)] && [spare_overlaps $x0 $y0 $x1 $y1 $obstacles($i,$j)]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Moves by growing distance: a site at a time along the rows, and a row pair
# at a time across them, which keeps each row's orientation
set moves {}
set row_pair [expr {2 * [[[lindex [$block getRows] 0] getBBox] dy]}]
for {set rows -4} {$rows <= 4} {incr rows} {
  for {set sites -200} {$sites <= 200} {incr sites} {
    set dx [expr {$sites * $site_width}]
    set dy [expr {$rows * $row_pair}]
    lappend moves [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set moves [lsort -integer -index 0 $moves]

# Each group at its nearest free place that has not been refused. A refused
# place refuses the places within 0.5 um of it along the same rows.
array unset refused
set refuse_reach [expr {round(0.5 * $dbu)}]
proc spare_refused {group dx dy} {
  upvar 1 refused refused refuse_reach refuse_reach
  if {![info exists refused($group,$dy)]} {
    return 0
  }
  foreach other $refused($group,$dy) {
    if {abs($dx - $other) <= $refuse_reach} {
      return 1
    }
  }
  return 0
}
proc spare_place_all {} {
  upvar 1 group_cells group_cells refused refused refuse_reach refuse_reach obstacles obstacles \
    row_spans row_spans bin bin built_place built_place moves moves move_of move_of
  set taken {}
  foreach group [lsort [array names group_cells]] {
    set cells $group_cells($group)
    set chosen ""
    foreach move $moves {
      lassign $move - dx dy
      if {![spare_refused $group $dx $dy] && [spare_fits $cells $dx $dy $taken]} {
        set chosen [list $dx $dy]
        break
      }
    }
    if {$chosen eq ""} {
      error "spare group $group finds no free place"
    }
    set move_of($group) $chosen
    lassign $chosen dx dy
    foreach inst $cells {
      lassign $built_place([$inst getName]) x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set report [file join $::env(REPORTS_DIR) spare_placement_check.json]
for {set round 0} {1} {incr round} {
  spare_place_all
  catch {check_placement -report_file_name $report}
  set handle [open $report]
  set text [read $handle]
  close $handle
  set bad {}
  foreach category {Blocked_layers_failures Padding_failures In_rows_failures Site_alignment_failures Edge_spacing_failures} {
    set start [string first "\"$category\"" $text]
    if {$start < 0} {
      continue
    }
    set end [string first "_failures\"" $text [expr {$start + [string length $category] + 2}]]
    if {$end < 0} {
      set end [string length $text]
    }
    foreach {- name} [regexp -all -inline {"name": "(spare_[^"]+)"} [string range $text $start $end]] {
      if {[regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} $name - group] && [info exists group_cells($group)]} {
        lappend bad $group
      }
    }
  }
  if {![llength $bad]} {
    break
  }
  if {$round == 200} {
    error "spare groups still refused by the placement check after 200 rounds: [lsort -unique $bad]"
  }
  foreach group [lsort -unique $bad] {
    lassign $move_of($group) dx dy
    lappend refused($group,$dy) $dx
    utl::info FLW 943 [format "spare group %s refused %.3f um across and %.3f um up from where it was built" $group \
      [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
  }
}

foreach group [lsort [array names group_cells]] {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach inst $group_cells($group) {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lassign $move_of($group) dx dy
  utl::info FLW 942 [format "spare group %s fixed at (%.3f, %.3f), %.3f x %.3f um, moved %.3f um across and %.3f um up" \
    $group [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1 - $x0) / $dbu}] \
    [expr {double($y1 - $y0) / $dbu}] [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
}
