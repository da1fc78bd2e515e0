# Why the placement check refused spare group g07 of the low-power top
# The group stands fixed 0.648 um along its row from where it was built, after
# the check refused it at 0.108 um. Each probe reads the top as fixed_spares.tcl
# left it, moves the group back to the refused place, changes one thing and
# runs the check again, then prints the group's blocked-layer failures. It
# judges nothing: runs/spare_blocked_layers.rst reads the lines.
# DESIGN_DB  the top after global placement (3_3_place_gp.odb)
# PROBE      as_refused, no_m3_power, no_other_power, signal_pins_open,
#            no_edge_cell, lone_cell, lone_cell_tied
# REPORT     the check's report file
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set probe $::env(PROBE)
set flop [$block findInst spare_g07_sdfhx1_1]
if {$flop eq "NULL"} {
  error "no spare_g07_sdfhx1_1 in $::env(DESIGN_DB)"
}

# The group as fixed, and its move back to the refused place
set group {}
foreach inst [$block getInsts] {
  if {[string match spare_g07_* [$inst getName]]} {
    lappend group $inst
  }
}
set fixed_x [lindex [$flop getLocation] 0]
set refused_x [expr {$fixed_x - round(0.540 * $dbu)}]
proc move_group {group dx} {
  foreach inst $group {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] $y
    $inst setPlacementStatus FIRM
  }
}

proc box_text {box dbu} {
  format "x %.3f-%.3f y %.3f-%.3f um" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# Special-net shapes over an outline, on the layers named
proc power_shapes_over {block box layers} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {[lsearch -exact $layers $layer] >= 0 && [$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] \
          && [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
          lappend shapes [list $net $layer $shape]
        }
      }
    }
  }
  return $shapes
}

set target $flop
switch -- $probe {
  as_refused -
  no_m3_power -
  no_other_power -
  signal_pins_open -
  no_edge_cell {
    move_group $group [expr {$refused_x - $fixed_x}]
  }
  lone_cell -
  lone_cell_tied {
    # The group stays where it was fixed, and a new flop of the same master
    # stands at the refused place, its pins open or its D pin tied as the
    # spare's is
    lassign [$flop getLocation] - y
    set target [odb::dbInst_create $block [$flop getMaster] probe_sdfhx1]
    $target setOrient [$flop getOrient]
    $target setLocation $refused_x $y
    $target setPlacementStatus FIRM
    if {$probe eq "lone_cell_tied"} {
      set tie [[$flop findITerm D] getNet]
      $tie setDoNotTouch 0
      [$target findITerm D] connect $tie
    }
  }
  default {
    error "unknown probe $probe"
  }
}
set outline [$target getBBox]
puts "probe $probe: [$target getName] at [box_text $outline $dbu]"
foreach entry [power_shapes_over $block $outline {M1 M2 M3 M4 M5 M6}] {
  lassign $entry net layer shape
  puts "probe $probe: [$net getName] $layer shape over it, [box_text $shape $dbu]"
}

switch -- $probe {
  no_m3_power -
  no_other_power {
    set layers [expr {$probe eq "no_m3_power" ? {M3} : {M1 M2 M4 M5 M6}}]
    set removed 0
    foreach entry [power_shapes_over $block $outline $layers] {
      odb::dbSBox_destroy [lindex $entry 2]
      incr removed
    }
    puts "probe $probe: $removed shapes on $layers removed"
  }
  signal_pins_open {
    set opened {}
    foreach iterm [$flop getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND" && [$iterm getNet] ne "NULL"} {
        lappend opened "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        # The spare nets are kept from the optimizer, not from this probe
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    }
    puts "probe $probe: opened [join $opened {, }]"
  }
  no_edge_cell {
    lassign [$flop getLocation] - y
    set removed {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[string match PHY_EDGE_* [$inst getName]] && [$box yMin] == $y && [$box xMax] <= $refused_x} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
    puts "probe $probe: removed [join $removed {, }]"
  }
}

catch {check_placement -report_file_name $::env(REPORT)}
set handle [open $::env(REPORT)]
set text [read $handle]
close $handle
set failures {}
set start [string first {"Blocked_layers_failures"} $text]
if {$start >= 0} {
  set end [string first {_failures"} $text [expr {$start + 25}]]
  if {$end < 0} {
    set end [string length $text]
  }
  foreach {- name} [regexp -all -inline {"name": "([^"]+)"} [string range $text $start $end]] {
    if {[string match spare_g07_* $name] || $name eq "probe_sdfhx1"} {
      lappend failures $name
    }
  }
}
puts "probe $probe: [llength $failures] blocked-layer failures at the group or the probe[expr {[llength $failures] ? ": [join $failures {, }]" : ""}]"
