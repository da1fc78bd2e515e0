# Spine repair on the routed top: the scan netlist of the repaired RTL patched
# into the database, each new cell placed beside the cells of its own module
# with every start cell locked, repair of the new nets at both corners, and the
# nets whose pins changed routed again

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(SLICE_VIEW_DIR)/zsd_slice_slow.lib
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $::env(SLICE_VIEW_DIR)/zsd_slice_fast.lib
read_db $::env(REPAIR_START_DB)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set started [clock seconds]

# Pins and places of every net and cell before the repair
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

# Cells and nets that the start holds dont_touch (spares, tree cells) take the
# flag back after each repair, which holds every start cell for a while
proc touched {objects} {
  set names {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      lappend names [$object getName]
    }
  }
  return $names
}

proc restore_touch {block cells nets} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

set touched_cells [touched [$block getInsts]]
set touched_nets [touched [$block getNets]]
set fillers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers $master 1
    continue
  }
  set start_master($name) $master
  set start_place($name) [$inst getLocation]
}

# Place of the cell that drives each output port
set port_place {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      dict set port_place [$bterm getName] [[$iterm getInst] getLocation]
    }
  }
}

proc report_timing_state {title} {
  puts "repair: $title"
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# Patch
remove_fillers
global_route -start_incremental
source $::env(REPAIR_PATCH_TCL)

set added {}
foreach inst [$block getInsts] {
  if {![info exists start_master([$inst getName])]} {
    lappend added $inst
  }
}

# Module of a cell: its own name's, or else the module of the spine that most
# of the registers and kept cells in its fan-out belong to, or in its fan-in
# where the fan-out ends at ports alone
set modules {u_ahb_regs u_core_status u_bus_reset_sync u_core_reset_sync}
proc name_module {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)(\.|\\?/)} $name -> module]} {
    return $module
  }
  return ""
}

proc cone_module {inst outputs} {
  global modules
  set counts {}
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set depth 0} {$depth < 8 && [llength $front] && ![dict size $counts]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {([$iterm getIoType] eq "OUTPUT") != $outputs || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
          continue
        }
        foreach other [[$iterm getNet] getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $seen [$neighbour getName]] || ([$other getIoType] eq "OUTPUT") == $outputs} {
            continue
          }
          dict set seen [$neighbour getName] 1
          set module [name_module [$neighbour getName]]
          if {$module in $modules} {
            dict incr counts $module
          } elseif {$module eq "" && ![[$neighbour getMaster] isBlock]} {
            lappend next $neighbour
          }
        }
      }
    }
    set front $next
  }
  set best ""
  dict for {module count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $module
    }
  }
  return $best
}

proc cell_module {inst} {
  global modules
  set module [name_module [$inst getName]]
  if {$module in $modules} {
    return $module
  }
  set module [cone_module $inst 1]
  if {$module eq ""} {
    set module [cone_module $inst 0]
  }

  # A tie cell whose loads lead to ports alone takes the fan-in of its loads
  foreach iterm [$inst getITerms] {
    if {$module ne "" || [$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$module eq "" && [$load getInst] ne $inst} {
        set module [cone_module [$load getInst] 0]
      }
    }
  }
  return $module
}

# Each new cell starts at the middle of the start cells of its module that
# share a net with it, or else at the cell of its module nearest to the place
# that the patch gave it. A new driver of an output port starts where the old
# one stood.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driven_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        return [$bterm getName]
      }
    }
  }
  return ""
}

foreach inst $added {
  set port [driven_port $inst]
  if {$port ne "" && [dict exists $port_place $port]} {
    $inst setLocation {*}[dict get $port_place $port]
    $inst setPlacementStatus PLACED
    set module_of([$inst getName]) "port $port"
    puts "repair: new [$inst getName] [[$inst getMaster] getName] drives port $port"
    continue
  }
  set module [cell_module $inst]
  if {$module eq ""} {
    error "repair: no module of the spine owns [$inst getName]"
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[info exists start_master([$cell getName])] && [name_module [$cell getName]] eq $module} {
        lassign [centre $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  } else {
    lassign [centre $inst] x0 y0
    set best ""
    foreach cell [$block getInsts] {
      if {![info exists start_master([$cell getName])] || [name_module [$cell getName]] ne $module} {
        continue
      }
      lassign [centre $cell] cx cy
      set distance [expr {abs($cx - $x0) + abs($cy - $y0)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
    lassign $best - x y
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set module_of([$inst getName]) $module
  puts "repair: new [$inst getName] [$master getName] of $module"
}

# Only new cells may move
proc lock_start_cells {} {
  global block start_master start_place locked
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_master($name)] && $start_master($name) eq [[$inst getMaster] getName] \
        && $start_place($name) eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Repair of the new nets at both corners
# Every start cell is held, and so is every start net whose pins the patch
# left alone, so that sizing, buffers and hold buffers go on the new and
# rewired nets alone. The hold margin is the flow's.
set hold_margin 15
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[info exists start_master([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists start_pins($name)] && $start_pins($name) eq [net_signature $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "repair: [expr {[array size start_pins] - [llength $held_nets]}] nets of the start database rewired by the patch"
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
restore_touch $block $touched_cells $touched_nets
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
puts "repair: [dict size $rerouted] nets to route again"
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc $::env(REPAIR_REPORTS)/route_drc.rpt -verbose 1

# Start cells and held nets, for the hold round and the record
set file [open $::env(REPAIR_REPORTS)/start_cells.txt w]
foreach name [lsort [array names start_master]] {
  puts $file [list $name $start_master($name) {*}$start_place($name)]
}
close $file
set file [open $::env(REPAIR_REPORTS)/held_nets.txt w]
foreach net $held_nets {
  puts $file [$net getName]
}
close $file
set file [open $::env(REPAIR_REPORTS)/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $rerouted]] \n]
close $file
set file [open $::env(REPAIR_REPORTS)/touched_cells.txt w]
puts $file [join $touched_cells \n]
close $file
set file [open $::env(REPAIR_REPORTS)/touched_nets.txt w]
puts $file [join $touched_nets \n]
close $file
set file [open $::env(REPAIR_REPORTS)/fillers.txt w]
puts $file [join [dict keys $fillers] \n]
close $file
set file [open $::env(REPAIR_REPORTS)/modules.txt w]
foreach name [lsort [array names module_of]] {
  puts $file [list $name $module_of($name)]
}
close $file

puts "repair: patch and repair [expr {[clock seconds] - $started}] s"
write_db $::env(REPAIR_DB)
