# Hold of the spine repair at the fast corner alone, on extracted wires, then
# fill and the record of the change against the start database. With both
# corners in one session the input ports' driving cells come from the slow
# library.

foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(SLICE_VIEW_DIR)/zsd_slice_fast.lib
read_db $::env(REPAIR_ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set started [clock seconds]
set hold_margin 15

proc read_lines {name} {
  set file [open $::env(REPAIR_REPORTS)/$name]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

proc extract_and_report {title} {
  set spef $::env(REPAIR_REPORTS)/hold.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "repair: $title"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -group_path_count 5 -format end
  return [sta::worst_slack -min]
}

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

# Start cells and held nets
set start_cells {}
foreach line [read_lines start_cells.txt] {
  lassign $line name master x y
  set start_master($name) $master
  set start_place($name) [list $x $y]
  if {[$block findInst $name] ne "NULL"} {
    lappend start_cells $name
  }
}
set held_nets {}
foreach name [read_lines held_nets.txt] {
  if {[$block findNet $name] ne "NULL"} {
    lappend held_nets $name
  }
}
set rerouted {}
foreach name [read_lines rerouted_nets.txt] {
  dict set rerouted $name 1
}
set drc_files [list $::env(REPAIR_REPORTS)/route_drc.rpt]

# Hold round
# Only the new and rewired nets may take hold buffers, and the start cells
# keep their masters and sites.
set hold [extract_and_report "hold at the fast corner after routing"]
if {$hold < $hold_margin} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set routed_pins([$net getName]) [net_signature $net]
    }
  }
  global_route -start_incremental
  foreach name $start_cells {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 1
  }
  repair_timing -hold -hold_margin $hold_margin
  foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 0
  }
  set locked {}
  foreach name $start_cells {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  foreach name [read_lines touched_cells.txt] {
    set inst [$block findInst $name]
    if {$name ne "" && $inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach name [read_lines touched_nets.txt] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }

  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists routed_pins($name)] || $routed_pins($name) ne [net_signature $net]} {
      dict set rerouted $name 1
      incr changed
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {$changed} {
    lappend drc_files $::env(REPAIR_REPORTS)/hold_route_drc.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
      -output_drc $::env(REPAIR_REPORTS)/hold_route_drc.rpt -verbose 1
  }
  extract_and_report "hold at the fast corner after the hold round"
}

filler_placement [read_lines fillers.txt]
global_connect
check_placement

# Routing faults left by the routes of the change, and those of the whole
# filled layout, which the router counts without routing
proc count_faults {name} {
  if {![file exists $name]} {
    return 0
  }
  set file [open $name]
  set faults [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $faults
}

set route_faults 0
foreach name $drc_files {
  incr route_faults [count_faults $name]
}
detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(REPAIR_REPORTS)/check_drc.rpt -verbose 1
set layout_faults [count_faults $::env(REPAIR_REPORTS)/check_drc.rpt]
puts "repair: $route_faults routing faults in the routes of the change, $layout_faults in the whole layout"

# The change against the start database
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_master($name)] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  lappend added $inst
  puts "repair: added $name [[$inst getMaster] getName] at [$inst getLocation]"
}
set removed 0
set resized 0
set moved 0
foreach name [lsort [array names start_master]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    puts "repair: removed $name $start_master($name)"
    continue
  }
  if {$start_master($name) ne [[$inst getMaster] getName]} {
    incr resized
    puts "repair: resized $name from $start_master($name) to [[$inst getMaster] getName]"
  }
  if {$start_place($name) ne [$inst getLocation]} {
    incr moved
    puts "repair: moved $name from $start_place($name) to [$inst getLocation]"
  }
}
puts "repair: [llength $added] cells added, $removed removed, $resized resized, $moved moved, [dict size $rerouted] nets routed again"
puts "repair: hold round [expr {[clock seconds] - $started}] s"

set file [open $::env(REPAIR_REPORTS)/added_cells.txt w]
puts $file [join [lmap inst $added {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]}] \n]
close $file
set file [open $::env(REPAIR_REPORTS)/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $rerouted]] \n]
close $file

if {$route_faults || $layout_faults} {
  error "repair: the routed change leaves routing faults"
}
write_db $::env(REPAIR_DB)
