# Spares, signal tracing and incremental routing of the grade's metal revision,
# sourced by flow/zsd_slice_1250/metal.tcl and flow/stonefish_zsd_1250/metal.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used_spares {}
set touched_nets {}
set rewired_pins {}

proc find_inst {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] cells match $pattern, where one must"
  }
  return [lindex $found 0]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The logic net behind a pin's chain of buffers (hold and repair buffers), and
# the pin on that net that leads on to the first
proc logic_net {iterm} {
  set load $iterm
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return [list $net $load]
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
}

# The first pin that is neither a buffer nor an inverter at the source of a
# net, and the number of inverters on the way
proc net_source {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    if {[is_inverter $inst]} {
      incr inversions
    } elseif {![is_buffer $inst]} {
      return [list $driver $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The input port at the source of a net through buffers, or none
proc source_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Spares
# A spare is unused while every input is on a net that a TIELO cell drives and
# its output has no load. A group's TIEHI cell has no input and an open output.
proc tied_low {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

proc unused_spare {inst} {
  global used_spares
  if {$inst in $used_spares} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![tied_low $net]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
      incr outputs
    }
  }
  return [expr {$outputs > 0}]
}

# The unused spare of a master nearest to a point (Manhattan distance between
# centres). It loses its dont_touch, which the group's script sets.
proc take_spare {master x y purpose} {
  global block used_spares
  set best ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![unused_spare $inst]} {
      continue
    }
    lassign [cell_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "metal: no unused spare $master is left for $purpose"
  }
  set inst [lindex $best 1]
  lappend used_spares $inst
  $inst setDoNotTouch 0
  puts "metal: spare [$inst getName] ($master) for $purpose, [microns [lindex $best 0]] um from its target"
  return $inst
}

# The tie-low net of the group nearest to a point
proc nearest_tie_low {x y} {
  global block
  set best ""
  foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [cell_centre $inst] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $inst]
    }
  }
  if {$best eq ""} {
    error "metal: no tie-low cell"
  }
  puts "metal: tie cell [[lindex $best 2] getName], [microns [lindex $best 0]] um from its target"
  return [lindex $best 1]
}

# Rewiring
# Every net that gains or loses a pin is routed again.
proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

# The spares' tie nets are dont_touch, which forbids any change of their
# pins, so the flag is cleared for the move and set again after it.
proc move_pin {iterm net} {
  global rewired_pins
  set old [$iterm getNet]
  set from "open"
  if {$old ne "NULL"} {
    set from [$old getName]
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lappend rewired_pins [list $pin $from [$net getName]]
  puts "metal: $pin from $from to [$net getName]"
}

# Every cell's master, place and orientation, which the change must keep
proc cell_places {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Touched nets lose their wires and are routed again. The detailed router
# can stop on a pin of an untouched net without an access point (DRT-1231),
# so such a net loses its wires too and the route is run again.
proc route_touched {bottom top report} {
  global block touched_nets
  dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  for {set round 1} {$round <= 3} {incr round} {
    if {![catch {detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64 \
                   -output_drc $report -verbose 1} message]} {
      if {[file size $report] > 0} {
        error "metal: the detailed router left violations, listed in $report"
      }
      return
    }
    set stuck {}
    foreach {all name} [regexp -all -inline {DRT-1231\][^\n]*?net ([^ \n]+)} $message] {
      lappend stuck $name
    }
    if {![llength $stuck]} {
      error $message
    }
    foreach name $stuck {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        puts "metal: net $name has a pin without access (DRT-1231), so it is routed again"
        odb::dbWire_destroy [$net getWire]
        touch $net
      }
    }
  }
  error "metal: detailed routing did not finish"
}

# Record of the change, and the checks that it kept to spares and wires
proc finish_change {start_places report_dir} {
  global used_spares touched_nets rewired_pins
  set changed 0
  set end_places [cell_places]
  dict for {name place} $start_places {
    if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} {
      puts "metal: cell $name changed from $place"
      incr changed
    }
  }
  if {[dict size $end_places] != [dict size $start_places]} {
    puts "metal: [dict size $start_places] cells before and [dict size $end_places] after"
    incr changed
  }
  if {$changed} {
    error "metal: the change added, removed, moved or resized cells"
  }
  set file [open $report_dir/metal_changes.txt w]
  foreach inst $used_spares {
    puts $file "spare [$inst getName] [[$inst getMaster] getName] [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]"
  }
  foreach pin $rewired_pins {
    puts $file "pin [join $pin { }]"
  }
  foreach name [lsort [dict keys $touched_nets]] {
    puts $file "net $name"
  }
  close $file
  puts "metal: [llength $used_spares] spares used, [llength $rewired_pins] pins rewired, [dict size $touched_nets] nets routed again, no cell added, removed, moved or resized"
}
