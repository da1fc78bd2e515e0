# Hold of the top's ECO at the fast corner alone, on extracted wires, then
# fill and the record of the change against the closed top. With both corners
# in one session the input ports' driving cells come from the slow library.

foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(SLICE_VIEW_DIR)/zsd_slice_fast.lib
read_db $::env(ECO_ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

source [file join [file dirname [info script]] eco_budgets.tcl]
set slice_clock [read_slice_clock $::env(SLICE_CLOCK)]
set block [ord::get_db_block]
set started [clock seconds]

# The closed top met hold by 13.3 ps at this corner, under the flow's 15 ps
# margin, so the round repairs only what falls below the routed repair's 5 ps.
set hold_margin 5

proc read_lines {name} {
  set file [open $::env(ECO_REPORTS)/$name]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

proc extract_and_report {title} {
  global slice_clock
  set spef $::env(ECO_REPORTS)/eco_hold.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "eco: $title"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -group_path_count 5 -format end
  report_slice_budgets $title $slice_clock
  return [sta::worst_slack -min]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]:[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]"
  }
  return [lsort $pins]
}

# Closed cells and nets
set closed_cells {}
foreach line [read_lines closed_cells.txt] {
  lassign $line name master x y
  set closed_master($name) $master
  set closed_place($name) [list $x $y]
  if {[$block findInst $name] ne "NULL"} {
    lappend closed_cells $name
  }
}
set closed_nets {}
foreach name [read_lines closed_nets.txt] {
  if {[$block findNet $name] ne "NULL"} {
    lappend closed_nets $name
  }
}
set rerouted {}
foreach name [read_lines rerouted_nets.txt] {
  dict set rerouted $name 1
}

# Hold round
# Only the new nets may take hold buffers, and the closed cells keep their
# masters and sites.
set hold [extract_and_report "hold at the fast corner after routing"]
if {$hold < $hold_margin} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set routed_pins([$net getName]) [net_signature $net]
    }
  }
  global_route -start_incremental
  foreach name $closed_cells {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach name $closed_nets {
    [$block findNet $name] setDoNotTouch 1
  }
  repair_timing -hold -hold_margin $hold_margin
  foreach name $closed_nets {
    [$block findNet $name] setDoNotTouch 0
  }
  set locked {}
  foreach name $closed_cells {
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

  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists routed_pins($name)] || $routed_pins($name) ne [net_signature $net]} {
      dict set rerouted $name 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
    -output_drc $::env(ECO_REPORTS)/eco_hold_route_drc.rpt -verbose 1
  extract_and_report "hold at the fast corner after the hold round"
}

filler_placement [read_lines fillers.txt]
global_connect
check_placement

# The change against the closed top
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists closed_master($name)] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  lappend added $inst
  puts "eco: added $name [[$inst getMaster] getName] at [$inst getLocation]"
}
set removed 0
set resized 0
set moved 0
foreach name [array names closed_master] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    puts "eco: removed $name $closed_master($name)"
    continue
  }
  if {$closed_master($name) ne [[$inst getMaster] getName]} {
    incr resized
    puts "eco: resized $name from $closed_master($name) to [[$inst getMaster] getName]"
  }
  if {$closed_place($name) ne [$inst getLocation]} {
    incr moved
    puts "eco: moved $name from $closed_place($name) to [$inst getLocation]"
  }
}
puts "eco: [llength $added] cells added, $removed removed, $resized resized, $moved moved, [dict size $rerouted] nets routed again"
puts "eco: hold round [expr {[clock seconds] - $started}] s"

set file [open $::env(ECO_REPORTS)/added_cells.txt w]
puts $file [join [lmap inst $added {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]}] \n]
close $file
set file [open $::env(ECO_REPORTS)/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $rerouted]] \n]
close $file

write_db $::env(ECO_DB)
