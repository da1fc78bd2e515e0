# Spare cell groups of the 1.25 GHz grade, for both the slice and the top

namespace eval spares {
  variable reach 25.0
  # The grid is laid for a reach 2 um short of the rule, for the moves of
  # the groups and the logic in detailed placement and repair.
  variable margin 2.0
  # Gaps between macros up to this width are channels, which take no group.
  # The floorplans' channels are 8 and 10 um wide, and the 32 um gap between
  # the slice's weight banks of lanes 3 and 4 is standard-cell area.
  variable channel_width 10.0
  variable separation 4.0
  # A group goes where global placement filled at most this share of the
  # 6 um square around it. Detailed placement scattered a group set into the
  # spine's port buffers, which fill 85 to 95% of their rows.
  variable density_limit 0.7
  # Places are tried every two rows and every ten sites
  variable step 0.54
  variable lower_row {SDFHx1 BUFx4 XOR2xp5 TIEHIx1 TIELOx1}
  variable upper_row {INVx2 INVx2 NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 AND2x2 OR2x2 AOI22xp5 OAI22xp5}
}

proc spares::master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no master ${cell}_ASAP7_75t_R"
  }
  return $master
}

proc spares::row_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[master $cell] getWidth]
  }
  return $width
}

# A box or a cell's centre in um from the core's lower left corner
proc spares::box_um {box} {
  variable dbu
  variable x0
  variable y0
  return [list [expr {([$box xMin] - $x0) / double($dbu)}] [expr {([$box yMin] - $y0) / double($dbu)}] \
    [expr {([$box xMax] - $x0) / double($dbu)}] [expr {([$box yMax] - $y0) / double($dbu)}]]
}

proc spares::centre_um {inst} {
  variable dbu
  variable x0
  variable y0
  set box [$inst getBBox]
  return [list [expr {(([$box xMin] + [$box xMax]) / 2.0 - $x0) / $dbu}] \
    [expr {(([$box yMin] + [$box yMax]) / 2.0 - $y0) / $dbu}]]
}

# Rows, macros, halos, channels and regions of the block
proc spares::read_floorplan {} {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable channel_width
  variable lower_row
  variable upper_row
  set core [$block getCoreArea]
  variable x0 [$core xMin]
  variable y0 [$core yMin]
  variable core_width [expr {([$core xMax] - $x0) / double($dbu)}]
  variable core_height [expr {([$core yMax] - $y0) / double($dbu)}]
  variable width [expr {max([row_width $lower_row], [row_width $upper_row]) / double($dbu)}]
  variable row_height [expr {[[master INVx2] getHeight] / double($dbu)}]

  # Row segments by row index
  variable rows
  array unset rows
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {round(([$box yMin] - $y0) / ($row_height * $dbu))}]
    lappend rows($index) [list [expr {([$box xMin] - $x0) / double($dbu)}] \
      [expr {([$box xMax] - $x0) / double($dbu)}] [$row getOrient]]
  }

  # Macros, channels between them and regions take no group. The rows stop
  # at the macros' halos, so a group on two whole rows stays clear of those.
  # The forbidden boxes reach 1 um past a channel's ends, over its mouth.
  variable forbidden {}
  variable channels {}
  variable mouths {}
  variable macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [box_um [$inst getBBox]]
    }
  }
  lappend forbidden {*}$macros
  foreach a $macros {
    foreach b $macros {
      lassign $a a_left a_bottom a_right a_top
      lassign $b b_left b_bottom b_right b_top
      set low [expr {max($a_bottom, $b_bottom)}]
      set high [expr {min($a_top, $b_top)}]
      set gap [expr {$b_left - $a_right}]
      if {$high > $low && $gap > 0 && $gap <= $channel_width} {
        lappend channels [list $a_right $low $b_left $high]
        lappend mouths [list $a_right [expr {$low - 1.0}] $b_left [expr {$high + 1.0}]]
      }
      set low [expr {max($a_left, $b_left)}]
      set high [expr {min($a_right, $b_right)}]
      set gap [expr {$b_bottom - $a_top}]
      if {$high > $low && $gap > 0 && $gap <= $channel_width} {
        lappend channels [list $low $a_top $high $b_bottom]
        lappend mouths [list [expr {$low - 1.0}] $a_top [expr {$high + 1.0}] $b_bottom]
      }
    }
  }
  lappend forbidden {*}$mouths

  # Placement blockages, soft ones too: the top's keep the port buffers' rows
  # along the slices, and the tree's legalization moved groups set there by
  # up to 12 um, out of the blockage.
  foreach blockage [$block getBlockages] {
    lappend forbidden [box_um [$blockage getBBox]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend forbidden [box_um $box]
    }
  }
}

proc spares::overlaps {left bottom right top boxes} {
  foreach box $boxes {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $box_left < $right && $bottom < $box_top && $box_bottom < $top} {
      return 1
    }
  }
  return 0
}

proc spares::in_row {index left right} {
  variable rows
  if {![info exists rows($index)]} {
    return 0
  }
  foreach segment $rows($index) {
    lassign $segment row_left row_right
    if {$left >= $row_left - 1e-6 && $right <= $row_right + 1e-6} {
      return 1
    }
  }
  return 0
}

# Sample points: the centre of every logic cell after global placement,
# outside the channels, filed by the square micron that holds it. Global
# placement leaves a few cells over a macro, which detailed placement moves
# out, so those are left out too.
proc spares::read_samples {} {
  variable block
  variable channels
  variable macros
  variable samples {}
  variable bins
  array unset bins
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set logic 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        set logic 1
        break
      }
    }
    if {!$logic} {
      continue
    }
    lassign [centre_um $inst] x y
    if {[overlaps $x $y $x $y $channels] || [overlaps $x $y $x $y $macros]} {
      continue
    }
    lappend bins([expr {int($x)}],[expr {int($y)}]) [llength $samples]
    lappend samples [list $x $y]
  }
}

# Cell area after global placement, by 2 um square
proc spares::read_density {} {
  variable block
  variable dbu
  variable density
  array unset density
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [centre_um $inst] x y
    set i [expr {int($x / 2)}]
    set j [expr {int($y / 2)}]
    set box [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    if {[info exists density($i,$j)]} {
      set density($i,$j) [expr {$density($i,$j) + $area}]
    } else {
      set density($i,$j) $area
    }
  }
}

proc spares::crowded {x y} {
  variable density
  variable density_limit
  set i [expr {int($x / 2)}]
  set j [expr {int($y / 2)}]
  set area 0.0
  for {set di -1} {$di <= 1} {incr di} {
    for {set dj -1} {$dj <= 1} {incr dj} {
      set key [expr {$i + $di}],[expr {$j + $dj}]
      if {[info exists density($key)]} {
        set area [expr {$area + $density($key)}]
      }
    }
  }
  return [expr {$area > $density_limit * 36.0}]
}

# Legal places of a group: two whole rows, clear of the forbidden boxes and
# of crowded rows. A place is kept by its step indices, and the group's lower
# left corner is then (i, j) times the step.
proc spares::read_places {} {
  variable core_width
  variable core_height
  variable row_height
  variable width
  variable step
  variable forbidden
  variable legal
  array unset legal
  set rows_per_step [expr {round($step / $row_height)}]
  for {set j 0} {($j + 1) * $step <= $core_height} {incr j} {
    set bottom [expr {$j * $step}]
    set row [expr {$j * $rows_per_step}]
    for {set i 0} {$i * $step + $width <= $core_width} {incr i} {
      set left [expr {$i * $step}]
      set right [expr {$left + $width}]
      if {[in_row $row $left $right] && [in_row [expr {$row + 1}] $left $right]
          && ![overlaps $left $bottom $right [expr {$bottom + 2 * $row_height}] $forbidden]
          && ![crowded [expr {$left + $width / 2}] [expr {$bottom + $row_height}]]} {
        set legal($i,$j) 1
      }
    }
  }
  # Offsets by growing Manhattan distance, for the search of a free place
  variable offsets {}
  set limit 60
  for {set di -$limit} {$di <= $limit} {incr di} {
    for {set dj -$limit} {$dj <= $limit} {incr dj} {
      if {abs($di) + abs($dj) <= $limit} {
        lappend offsets [list [expr {abs($di) + abs($dj)}] $di $dj]
      }
    }
  }
  set offsets [lsort -integer -index 0 $offsets]
}

# The free legal place nearest to a point, as the group's centre
proc spares::place_near {x y taken} {
  variable step
  variable width
  variable row_height
  variable legal
  variable offsets
  variable separation
  set i0 [expr {round(($x - $width / 2) / $step)}]
  set j0 [expr {round(($y - $row_height) / $step)}]
  foreach offset $offsets {
    lassign $offset - di dj
    set i [expr {$i0 + $di}]
    set j [expr {$j0 + $dj}]
    if {![info exists legal($i,$j)]} {
      continue
    }
    set centre_x [expr {$i * $step + $width / 2}]
    set centre_y [expr {$j * $step + $row_height}]
    set free 1
    foreach group $taken {
      if {abs([lindex $group 0] - $centre_x) + abs([lindex $group 1] - $centre_y) < $separation} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $centre_x $centre_y]
    }
  }
  return {}
}

# Sample points within reach of a centre
proc spares::covered {centre reach} {
  variable bins
  variable samples
  lassign $centre x y
  set points {}
  for {set i [expr {int(floor($x - $reach))}]} {$i <= int(floor($x + $reach))} {incr i} {
    set rest [expr {$reach - max(0.0, $i - $x, $x - $i - 1)}]
    for {set j [expr {int(floor($y - $rest))}]} {$j <= int(floor($y + $rest))} {incr j} {
      if {![info exists bins($i,$j)]} {
        continue
      }
      foreach index $bins($i,$j) {
        lassign [lindex $samples $index] sample_x sample_y
        if {abs($sample_x - $x) + abs($sample_y - $y) <= $reach} {
          lappend points $index
        }
      }
    }
  }
  return $points
}

# One staggered grid, completed where a sample is left out and thinned where
# a group is not needed. Returns the grid's groups, named ones excluded.
proc spares::lay_grid {pitch spacing phase_x phase_y named} {
  variable core_width
  variable core_height
  variable samples
  variable reach
  variable margin
  set target [expr {$reach - $margin}]

  set taken $named
  set grid {}
  set rows [expr {int(ceil($core_height / $spacing)) + 1}]
  for {set row -1} {$row <= $rows} {incr row} {
    set y [expr {$phase_y + $row * $spacing}]
    set y [expr {min(max($y, 0.0), $core_height)}]
    set shift [expr {($row % 2) * $pitch / 2}]
    for {set x [expr {$phase_x + $shift - $pitch}]} {$x <= $core_width + $pitch} {set x [expr {$x + $pitch}]} {
      set place [place_near [expr {min(max($x, 0.0), $core_width)}] $y $taken]
      if {[llength $place]} {
        lappend taken $place
        lappend grid $place
      }
    }
  }

  # Cover counts
  set count [lrepeat [llength $samples] 0]
  set points {}
  foreach group [concat $named $grid] {
    set list [covered $group $target]
    lappend points $list
    foreach point $list {
      lset count $point [expr {[lindex $count $point] + 1}]
    }
  }

  # A group at each sample still out of reach
  set index 0
  foreach sample $samples {
    if {[lindex $count $index] == 0} {
      set place [place_near {*}$sample $taken]
      if {![llength $place]} {
        return {}
      }
      lappend taken $place
      lappend grid $place
      set list [covered $place $target]
      lappend points $list
      foreach point $list {
        lset count $point [expr {[lindex $count $point] + 1}]
      }
      if {[lindex $count $index] == 0} {
        return {}
      }
    }
    incr index
  }

  # Groups whose samples all have another group in reach, fewest first
  set first [llength $named]
  set order {}
  for {set k $first} {$k < [llength $points]} {incr k} {
    lappend order [list $k [llength [lindex $points $k]]]
  }
  set dropped {}
  foreach item [lsort -integer -index 1 $order] {
    set k [lindex $item 0]
    set needed 0
    foreach point [lindex $points $k] {
      if {[lindex $count $point] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      continue
    }
    foreach point [lindex $points $k] {
      lset count $point [expr {[lindex $count $point] - 1}]
    }
    lappend dropped $k
  }
  set result {}
  for {set k $first} {$k < [llength $points]} {incr k} {
    if {$k ni $dropped} {
      lappend result [lindex $grid [expr {$k - $first}]]
    }
  }
  return $result
}

# Place of a named group: beside the cell of the logic nearest its centroid
proc spares::named_place {patterns taken} {
  variable block
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend points [centre_um $inst]
        break
      }
    }
  }
  if {![llength $points]} {
    error "no cell matches $patterns"
  }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set nearest [lindex [lsort -real -index 2 [lmap point $points {
    list {*}$point [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
  }]] 0]
  set place [place_near [lindex $nearest 0] [lindex $nearest 1] $taken]
  if {![llength $place]} {
    error "no free place beside $patterns"
  }
  return $place
}

# Cells of one group, tied low by its own TIELOx1, outputs open
proc spares::build_group {name centre} {
  variable block
  variable dbu
  variable x0
  variable y0
  variable width
  variable row_height
  variable rows
  variable lower_row
  variable upper_row
  lassign $centre centre_x centre_y
  set left [expr {round(($centre_x - $width / 2) * $dbu) + $x0}]
  set bottom [expr {round(($centre_y - $row_height) * $dbu) + $y0}]
  set tie_net [odb::dbNet_create $block spare_${name}_tie_low]
  $tie_net setSigType SIGNAL
  set used {}
  set cells {}
  foreach cells_of_row [list $lower_row $upper_row] level {0 1} {
    set index [expr {round(($bottom - $y0) / ($row_height * $dbu)) + $level}]
    set orient [lindex $rows($index) 0 2]
    set x $left
    foreach cell $cells_of_row {
      set master [master $cell]
      set kind [string tolower $cell]
      dict incr used $kind
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_[dict get $used $kind]]
      $inst setOrient $orient
      $inst setLocation $x [expr {$bottom + $level * round($row_height * $dbu)}]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set cell [string map {_ASAP7_75t_R {}} [[$inst getMaster] getName]]
    if {$cell eq "TIELOx1"} {
      [$inst findITerm L] connect $tie_net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    # The spare flop stays free of dont_touch, which would stop the tree builder
    if {$cell ne "SDFHx1"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return [llength $cells]
}

# Grid and named groups of the block. named is a list of a group name and its
# logic's instance patterns, pair by pair.
proc spares::insert {named} {
  variable reach
  variable margin
  variable samples
  read_floorplan
  read_samples
  read_density
  read_places

  set named_places {}
  foreach {name patterns} $named {
    lappend named_places [named_place $patterns $named_places]
  }

  # Every staggered grid whose quarter pitch and half row spacing add up to
  # the reach covers the plane, and the one with the fewest groups is kept.
  # Its first row and column stand in from the logic's lower left corner by
  # as much as the pitch lets an edge still be reached.
  set target [expr {$reach - $margin}]
  set left [tcl::mathfunc::min {*}[lmap sample $samples {lindex $sample 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap sample $samples {lindex $sample 1}]]
  set best {}
  for {set pitch 24.0} {$pitch <= 4 * $target - 8} {set pitch [expr {$pitch + 3}]} {
    set spacing [expr {2 * ($target - $pitch / 4)}]
    set inset [expr {max(0.0, $target - $pitch / 2)}]
    foreach phase_x {0.0 0.25 0.5 0.75} {
      foreach phase_y {0.0 0.33 0.67} {
        set grid [lay_grid $pitch $spacing [expr {$left + $inset + $phase_x * $pitch}] \
          [expr {$bottom + $inset + $phase_y * $spacing}] $named_places]
        if {[llength $grid] && (![llength $best] || [llength $grid] < [llength $best])} {
          set best $grid
          set chosen [format "pitch %.1f um, rows %.1f um apart" $pitch $spacing]
        }
      }
    }
  }
  if {![llength $best]} {
    error "no grid of spare groups covers the rows"
  }

  # Farthest sample from a group
  set centres [concat $named_places $best]
  set farthest 0
  foreach sample $samples {
    lassign $sample x y
    set nearest inf
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }

  set total 0
  foreach {name patterns} $named place $named_places {
    incr total [build_group $name $place]
  }
  set number 0
  foreach place $best {
    incr total [build_group [format g%02d $number] $place]
    incr number
  }
  global_connect
  utl::info FLW 940 "spares: [llength $best] grid groups ($chosen) and [llength $named_places] named groups, $total cells"
  utl::info FLW 941 [format "spares: farthest logic %.1f um from a group" $farthest]
}
