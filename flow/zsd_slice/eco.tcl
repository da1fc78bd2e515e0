# ECO of the routed slice: the scan netlist of the changed RTL patched into
# the closed database, the new cells placed in the areas kept for them with
# every other cell locked, repair, and the touched nets routed again

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

set block [ord::get_db_block]
set started [clock seconds]

# Pins and places of every net and cell before the change
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]:[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set start_pins([$net getName]) [net_signature $net]
  }
}
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
  set start_place([$inst getName]) [$inst getLocation]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set filler([$inst getName]) 1
  }
}

proc report_timing_state {title} {
  puts "eco: $title"
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# Fillers go, and come back once routed
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers

global_route -start_incremental
source $::env(ECO_PATCH_TCL)

# New cells
set added {}
foreach inst [$block getInsts] {
  if {![info exists start_master([$inst getName])]} {
    lappend added $inst
  }
}

# Source of a net through buffers
proc net_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Each new cell starts inside the area kept for its module, or else the
# nearest one
set areas {}
foreach module {u_steal_arbiter u_config} {
  set property [odb::dbStringProperty_find $block eco_area_$module]
  if {$property eq "NULL"} {
    error "eco: the closed slice keeps no area for $module"
  }
  dict set areas $module [$property getValue]
}
foreach inst $added {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  set choices [dict values $areas]
  dict for {module area} $areas {
    if {[string match $module.* [$inst getName]]} {
      set choices [list $area]
    }
  }
  foreach area $choices {
    lassign $area x0 y0 x1 y1
    set inside_x [expr {min(max($x, $x0), $x1 - $width)}]
    set inside_y [expr {min(max($y, $y0), $y1 - $height)}]
    set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inside_x $inside_y]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  $inst setPlacementStatus PLACED
}

# New flops take the clock leaf and scan enable of the closed flop that
# leads them in their chain, since the netlist hangs them on the clock port
# ahead of the tree. Sharing its leaf keeps the skew on the scan link small.
# A new flop outside a chain takes those of the nearest flop on its clock.
proc chain_leader {inst} {
  global start_master
  for {set step 0} {$step < 100} {incr step} {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[net_root $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
      return ""
    }
    if {[info exists start_master([$driver getName])]} {
      return $driver
    }
    set inst $driver
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [info exists start_master([$inst getName])]} {
    lappend flops $inst
  }
}
foreach inst $added {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set neighbour [chain_leader $inst]
  if {$neighbour eq ""} {
    set clock [net_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set best ""
    foreach flop $flops {
      if {[net_root [[$flop findITerm CLK] getNet]] ne $clock} {
        continue
      }
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $flop]
      }
    }
    if {$best eq ""} {
      error "eco: no flop on the clock of [$inst getName]"
    }
    set neighbour [lindex $best 1]
  }
  foreach pin {CLK SE} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [[$neighbour findITerm $pin] getNet]
  }
  puts "eco: [$inst getName] takes the clock and scan enable of [$neighbour getName]"
}

# New loads of an input port go behind its port buffer, and a port that had
# none, because the closed slice did not read it, gets one at its pin
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set before {}
  if {[info exists start_pins([$net getName])]} {
    set before $start_pins([$net getName])
  }
  set buffer ""
  set bare {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin "[$inst getName]:[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]"
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {$buffer eq "" || [string match input* [$inst getName]]} {
        set buffer $inst
      }
    } elseif {$pin ni $before} {
      lappend bare $iterm
    }
  }
  if {![llength $bare]} {
    continue
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block $port_buffer "input_eco_[incr port_buffers]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [odb::dbNet_create $block "input_eco_net_$port_buffers"]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin xMin] [expr {min([$pin yMin], [[$block getCoreArea] yMax] - [$port_buffer getHeight])}]
    $buffer setPlacementStatus PLACED
    puts "eco: port [$bterm getName] gets the buffer [$buffer getName]"
  }
  foreach iterm $bare {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  puts "eco: [llength $bare] new loads of port [$bterm getName] go behind [$buffer getName]"
}

# Only cells that are new or changed may move
proc lock_start_cells {} {
  global block start_master locked
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_master($name)] && $start_master($name) eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}

proc unlock_start_cells {} {
  global locked
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

lock_start_cells
detailed_placement
unlock_start_cells
global_route -end_incremental
report_timing_state "timing after the patch, at global routing"

# Repair of what the change breaks, at both corners. The closed slice's cells
# keep their sizes, and hold is mended on the new nets alone, because the
# repair would otherwise pad ends all over the slice that meet hold narrowly.
# The hold margin is the flow's 12 ps and 10 ps more, since hold from the
# input ports reads that much better with both corners loaded (see
# eco_hold.tcl). The nets into the flops' data pins are held at first, so
# that hold buffers go on the branch that misses rather than on the pin that
# the late paths share, and freed for what is left.
set hold_margin 22
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[info exists start_master([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning
set closed_nets {}
set data_nets {}
foreach net [$block getNets] {
  if {[info exists start_pins([$net getName])]} {
    lappend closed_nets $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend data_nets $net
      break
    }
  }
}
foreach net [concat $closed_nets $data_nets] {
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin
foreach net $data_nets {
  $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $hold_margin
foreach net $closed_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[info exists start_master([$inst getName])]} {
    $inst setDoNotTouch 0
  }
}
lock_start_cells
detailed_placement
unlock_start_cells
global_route -end_incremental
report_timing_state "timing after repair, at global routing"

# Nets whose pins changed, moved or are new lose their wires and are routed
# again
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists start_pins($name)] || $start_pins($name) ne [net_signature $net]} {
    dict set rerouted $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -droute_end_iter 64 \
  -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# Cells and nets of the closed slice, for the hold round at the fast corner
# and the record of the change
set file [open $::env(ECO_REPORTS)/closed_cells.txt w]
foreach name [lsort [array names start_master]] {
  if {![info exists filler($name)]} {
    puts $file [list $name $start_master($name) {*}$start_place($name)]
  }
}
close $file
set file [open $::env(ECO_REPORTS)/closed_nets.txt w]
foreach name [lsort [array names start_pins]] {
  puts $file $name
}
close $file
set file [open $::env(ECO_REPORTS)/rerouted_nets.txt w]
foreach name [lsort [dict keys $rerouted]] {
  puts $file $name
}
close $file
set file [open $::env(ECO_REPORTS)/fillers.txt w]
puts $file [join [dict keys $fillers] \n]
close $file

puts "eco: [expr {[clock seconds] - $started}] s"
write_db $::env(ECO_DB)
