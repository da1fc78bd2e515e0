# Spare groups of a routed level held to the floorplan's rule

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reach $::env(SPARE_REACH)
set beside $::env(SPARE_BESIDE)
set halo $::env(SPARE_HALO)
set channel_width $::env(SPARE_CHANNEL)
set mix {AND2x2 1 AOI22xp5 1 BUFx4 1 INVx2 2 NAND2xp5 2 NOR2xp33 2 OAI22xp5 1 OR2x2 1 SDFHx1 1 TIEHIx1 1 TIELOx1 1 XOR2xp5 1}
set faults {}
set checks 0

proc box_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc centre_of {box} {
  lassign $box left bottom right top
  return [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}

proc overlap {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}

proc inside {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

proc fault {text} {
  global faults
  lappend faults $text
}

# Macros, their halos and the channels between them
set macros {}
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [box_of $inst]
    lappend macros $box
    lassign $box left bottom right top
    lappend halos [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
  }
}
set channels {}
foreach a $macros {
  foreach b $macros {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    set low [expr {max($a_bottom, $b_bottom)}]
    set high [expr {min($a_top, $b_top)}]
    set gap [expr {$b_left - $a_right}]
    if {$high > $low && $gap > 0 && $gap <= $channel_width} {
      lappend channels [list $a_right $low $b_left $high]
    }
    set low [expr {max($a_left, $b_left)}]
    set high [expr {min($a_right, $b_right)}]
    set gap [expr {$b_bottom - $a_top}]
    if {$high > $low && $gap > 0 && $gap <= $channel_width} {
      lappend channels [list $low $a_top $high $b_bottom]
    }
  }
}

# Groups by name, spare_GROUP_KIND_N
set groups [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend logic $inst
      break
    }
  }
}
incr checks
if {![dict size $groups]} {
  fault "no spare group"
}

# Each group: the mix, ties, open outputs, dont_touch, one cluster, its place
set centres [dict create]
set cells 0
dict for {group members} $groups {
  incr checks
  set counts [dict create]
  set tie_nets {}
  set boxes {}
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_R$} $master -> cell]} {
      fault "group $group: [$inst getName] is $master, not an RVT cell"
      set cell $master
    }
    dict incr counts $cell
    incr cells
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
      fault "group $group: [$inst getName] is [$inst getPlacementStatus]"
    }
    lappend boxes [box_of $inst]
    if {$cell eq "TIELOx1"} {
      set net [[$inst findITerm L] getNet]
      if {$net ne "NULL"} {
        lappend tie_nets $net
      }
    }
    set touch [$inst isDoNotTouch]
    if {$cell eq "SDFHx1" && $touch} {
      fault "group $group: the spare flop [$inst getName] is dont_touch"
    } elseif {$cell ne "SDFHx1" && !$touch} {
      fault "group $group: [$inst getName] is not dont_touch"
    }
  }
  if {[lsort -stride 2 $counts] ne [lsort -stride 2 $mix]} {
    fault "group $group: cells [lsort -stride 2 $counts], not [lsort -stride 2 $mix]"
  }

  # Inputs on the group's own tie-low net, and nothing else on that net
  if {[llength $tie_nets] != 1} {
    fault "group $group: [llength $tie_nets] tie-low nets"
  } else {
    set tie [lindex $tie_nets 0]
    set loads 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[lsearch -exact $members [$iterm getInst]] < 0} {
          fault "group $group: its tie net reaches [[$iterm getInst] getName]"
        }
      }
    }
    if {[llength [$tie getBTerms]]} {
      fault "group $group: its tie net reaches a port"
    }
    if {!$loads} {
      fault "group $group: its tie net has no load"
    }
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set sig [[$iterm getMTerm] getSigType]
      if {$sig in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {[llength $tie_nets] != 1 || $net ne [lindex $tie_nets 0]} {
          fault "group $group: input $pin is not tied low by the group"
        }
      } elseif {[$iterm isOutputSignal] && [[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_R"} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fault "group $group: output $pin drives [$net getName]"
        }
      }
    }
  }

  # One cluster, clear of halos and channels
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  if {$right - $left > 10 || $top - $bottom > 10} {
    fault [format "group %s: spread over %.1f x %.1f um" $group [expr {$right - $left}] [expr {$top - $bottom}]]
  }
  set extent [list $left $bottom $right $top]
  foreach box $halos {
    if {[overlap $extent $box]} {
      fault [format "group %s: in a macro's halo at (%.1f %.1f)" $group $left $bottom]
    }
  }
  foreach box $channels {
    if {[overlap $extent $box]} {
      fault [format "group %s: in a channel at (%.1f %.1f)" $group $left $bottom]
    }
  }
  dict set centres $group [centre_of $extent]
}

# Reach: every placed logic cell outside the channels. Global placement
# leaves a few cells over a macro, which detailed placement moves out, so
# those are counted apart.
incr checks
set farthest 0
set farthest_cell none
set counted 0
set over_macros 0
foreach inst $logic {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    continue
  }
  set point [centre_of [box_of $inst]]
  if {[inside $point $channels]} {
    continue
  }
  if {[inside $point $macros]} {
    incr over_macros
    continue
  }
  incr counted
  lassign $point x y
  set nearest inf
  dict for {group centre} $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
if {!$counted} {
  fault "no placed logic cell"
}
if {$farthest > $reach} {
  fault [format "%s is %.1f um from the nearest group, past %s um" $farthest_cell $farthest $reach]
}

# Named groups beside their logic
set named {}
foreach pattern $::env(SPARE_NAMED) {
  incr checks
  set nearest inf
  set matched 0
  foreach inst $logic {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr matched
    lassign [centre_of [box_of $inst]] x y
    dict for {group centre} $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
  }
  if {!$matched} {
    fault "no cell matches $pattern"
  } elseif {$nearest > $beside} {
    fault [format "%s: nearest group %.1f um away, past %s um" $pattern $nearest $beside]
  } else {
    lappend named [format "%-22s group %-18s %5.1f um" $pattern $nearest_group $nearest]
  }
}

puts "spare groups of [$block getName]"
puts [format "groups %d, cells %d, logic cells held to the reach %d, over a macro %d" [dict size $groups] $cells $counted $over_macros]
puts [format "farthest logic cell %s, %.1f um from a group (rule %s um)" $farthest_cell $farthest $reach]
foreach line $named {
  puts "beside $line"
}
foreach text $faults {
  puts "FAIL $text"
}
puts "spare result: $checks checks, [llength $faults] faults"
if {[llength $faults]} {
  error "[llength $faults] faults in the spare groups"
}
