# ECO of the routed top for the changed slice: the spine's nets into and out
# of slice pins that miss their budget get buffers and larger drivers, every
# other cell stays where it is, and the touched nets are routed again.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(SLICE_VIEW_DIR)/zsd_slice_slow.lib
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $::env(SLICE_VIEW_DIR)/zsd_slice_fast.lib
read_db $::env(ECO_START_DB)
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
  set start_width($name) [[$inst getMaster] getWidth]
  set start_orient($name) [$inst getOrient]
}

proc report_timing_state {title} {
  global slice_clock
  puts "eco: $title"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_slice_budgets $title $slice_clock
}

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
report_timing_state "closed top with the changed slice, at global routing"

# Budget targets
# The repair sees each slice input pin's budget as a path delay limit that
# puts its latest arrival at the budget less the margin. The limit also keeps
# the view's setup time, so it is set in two steps: a zero limit gives the
# required time that the view adds, and the real limit is taken from that.
# The limits live in this session alone and only steer the repair.
set budget_margin 25
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

proc late_arrival {pin} {
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# Repair of the pins in targets (pin name and latest arrival), in one round
# for every pin and then a round for each group. The first round stalls on
# the worst ends and leaves some that a round of their group alone mends,
# such as cfg_wdata[7] of u_slice_1 and u_slice_3. Given one group at a time
# from the start, wgt_data stalls instead.
proc repair_slice_pins {targets} {
  global block start_master slice_input_groups
  set groups $slice_input_groups
  set missed_pins 0
  foreach round [concat [list $groups] [lmap group $groups {list $group}]] {
    set pattern "^u_slice_\\d+/([join $round |])(\\\[|\$)"
    set names [lmap name [dict keys $targets] {
      if {![regexp $pattern $name]} continue
      set name
    }]
    if {![llength $names]} {
      continue
    }
    set title [expr {[llength $round] == 1 ? $round : "slice input"}]
    set target_pins [get_pins $names]
    set_max_delay 0 -to $target_pins
    set limits {}
    foreach pin $target_pins {
      set name [get_full_name $pin]
      set required {}
      foreach edge {rise fall} {
        set slack [get_property $pin slack_max_$edge]
        if {$slack ne "INF" && abs($slack) < 1e6} {
          lappend required [expr {[get_property $pin arrival_max_$edge] + $slack}]
        }
      }
      if {![llength $required]} {
        error "eco: no path reaches $name"
      }
      dict set limits $name [expr {[dict get $targets $name] - [tcl::mathfunc::max {*}$required]}]
    }
    foreach pin $target_pins {
      set_max_delay [dict get $limits [get_full_name $pin]] -to $pin
    }
    set missed [lmap pin $target_pins {
      if {[late_arrival $pin] <= [dict get $targets [get_full_name $pin]]} continue
      set pin
    }]
    puts "eco: [llength $missed] of [llength $target_pins] $title pins miss their target"
    incr missed_pins [llength $missed]
    if {![llength $missed]} {
      unset_path_exceptions -to $target_pins
      continue
    }

    # Only the logic on the late paths into missed pins may be sized or take
    # another threshold flavour. Registers, the slices and the clock tree stay.
    set free {}
    foreach path [find_timing_paths -path_delay max -to $missed -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [[$path path] pins] {
        set name [get_full_name [$pin instance]]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [[$inst getMaster] getName]]} {
          continue
        }
        dict set free $name 1
      }
    }
    puts "eco: [dict size $free] cells on the late $title paths may be sized"
    foreach inst [$block getInsts] {
      set name [$inst getName]
      $inst setDoNotTouch [expr {[info exists start_master($name)] && ![dict exists $free $name]}]
    }
    repair_timing -setup -sequence {buffer size vt_swap} -skip_last_gasp -skip_pin_swap \
      -skip_gate_cloning -skip_buffer_removal
    unset_path_exceptions -to $target_pins
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [info exists start_master([$inst getName])]
  }
  repair_design
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  return $missed_pins
}

# Output targets
# The spine's need after a slice output falls as the required time at the pin
# rises, so each pin gets the least required time that keeps its need at the
# budget less the margin. The flat timing of both levels (make check-budgets)
# read the outputs' need up to 14 ps above this session's figure, so outputs
# get 15 ps more margin.
set output_allowance 15
proc output_targets {margin} {
  global slice_clock
  set targets {}
  foreach row [slice_output_table $slice_clock] {
    lassign $row slice group pin need budget
    set name $slice/$pin
    dict set targets $name [expr {[pin_required [get_pins $name] max] + $need - $budget + $margin}]
  }
  return $targets
}

# Repair of the paths that leave the output pins in targets (pin name and
# least required time). The need does not depend on the arrival at the pin,
# so a path can meet its capturing register with room to spare and still miss
# the budget. Each missed pin therefore gets a path delay limit through it
# that sets the slack at the pin to its required time less the target. The
# limit replaces the clock's own check on those paths, it is found from the
# slack under a zero limit, and it lives in this session alone.
proc repair_slice_outputs {targets} {
  global block
  set missed {}
  set shortfall {}
  dict for {name target} $targets {
    set required [pin_required [get_pins $name] max]
    if {$required < $target} {
      lappend missed $name
      dict set shortfall $name [expr {$required - $target}]
    }
  }
  puts "eco: [llength $missed] of [dict size $targets] slice output pins miss their target"
  if {![llength $missed]} {
    return 0
  }
  set missed_pins [get_pins $missed]
  foreach pin $missed_pins {
    set_max_delay 0 -through $pin
  }
  set limits {}
  foreach pin $missed_pins {
    set name [get_full_name $pin]
    dict set limits $name [expr {[dict get $shortfall $name] - [get_property $pin slack_max]}]
  }
  foreach pin $missed_pins {
    set_max_delay [dict get $limits [get_full_name $pin]] -through $pin
  }

  set free {}
  foreach path_end [find_timing_paths -path_delay max -through $missed_pins -group_path_count 100000 \
                      -endpoint_path_count 1] {
    foreach point [$path_end points] {
      set name [get_full_name [[$point pin] instance]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set free $name 1
    }
  }
  puts "eco: [dict size $free] cells on the late slice output paths may be sized"

  # The cells that the input repair added are held as well, so that their
  # sizes and flavours stay as that repair left them.
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {![dict exists $free [$inst getName]]}]
  }
  repair_timing -setup -sequence {buffer size vt_swap} -skip_last_gasp -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal
  foreach pin $missed_pins {
    unset_path_exceptions -through $pin
  }
  set late [lmap name $missed {
    if {[pin_required [get_pins $name] max] >= [dict get $targets $name]} continue
    set name
  }]
  puts "eco: [llength $late] slice output pins still miss their target"

  repair_design
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  return [llength $missed]
}

# Legal places for new and grown cells, with the closed top's other cells
# locked, and new routes for every net whose pins differ from reference. The
# repair legalizes the cells that it sizes, and moves some neighbours with
# them, so every closed cell first goes back to its own site. A cell that
# only changed its threshold flavour keeps its width and stays there.
proc route_changes {reference} {
  global block start_master start_width start_place start_orient
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_master($name)] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setOrient $start_orient($name)
      $inst setLocation {*}$start_place($name)
    }
    if {[info exists start_master($name)] && $start_width($name) == [[$inst getMaster] getWidth] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_timing_state "after repair, at global routing"

  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $reference $name] || [dict get $reference $name] ne [net_signature $net]} {
      lappend changed $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: [llength $changed] nets to route again"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
  return $changed
}

proc net_signatures {} {
  global block
  set signatures {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}

proc extract_slow {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_REPORTS)/eco.spef
  read_spef $::env(ECO_REPORTS)/eco.spef
}

# The flat timing of both levels (make check-budgets) read in_data up to
# 25 ps later than the slice's view does in this session, so those pins get
# that much more margin.
set view_allowance {in_data 25}
proc budget_rows {} {
  global slice_clock view_allowance
  lmap row [slice_budget_table $slice_clock] {
    lassign $row slice group pin late late_limit
    if {[dict exists $view_allowance $group]} {
      lset row 4 [expr {$late_limit - [dict get $view_allowance $group]}]
    }
    set row
  }
}

# First repair, on global routes
set targets {}
foreach row [budget_rows] {
  lassign $row slice group pin late late_limit
  dict set targets $slice/$pin [expr {$late_limit - $budget_margin}]
}
set missed_pins [repair_slice_pins $targets]
incr missed_pins [repair_slice_outputs [output_targets [expr {$budget_margin + $output_allowance}]]]
if {!$missed_pins} {
  error "eco: no slice pin misses its budget, so there is nothing to repair"
}
set rerouted [route_changes [array get start_pins]]

# Second repair, for pins that miss the margin on extracted wires
# Global routes misjudge a few of the long nets, some by 20 ps in either
# direction. Every pin therefore gets a target at global routing that is its
# extracted margin over the budget less the margin, taken from its arrival on
# global routes, so that the pins that miss are repaired and the others are
# held where they are.
extract_slow
set final_margin 20
set extracted {}
set late_pins 0
foreach row [budget_rows] {
  lassign $row slice group pin late late_limit
  dict set extracted $slice/$pin [expr {$late_limit - $budget_margin - $late}]
  if {$late > $late_limit - $final_margin} {
    incr late_pins
  }
}
puts "eco: $late_pins slice input pins miss their budget less $final_margin ps on extracted wires"
set output_shortfall {}
set late_outputs 0
foreach row [slice_output_table $slice_clock] {
  lassign $row slice group pin need budget
  dict set output_shortfall $slice/$pin [expr {$need - $budget + $budget_margin + $output_allowance}]
  if {$need > $budget - $output_allowance - $final_margin} {
    incr late_outputs
  }
}
puts "eco: $late_outputs slice output pins miss their budget less $final_margin ps on extracted wires"
if {$late_pins || $late_outputs} {
  set routed [net_signatures]
  global_route -start_incremental
  estimate_parasitics -global_routing
  set targets {}
  dict for {name margin} $extracted {
    dict set targets $name [expr {[late_arrival [get_pins $name]] + $margin}]
  }
  repair_slice_pins $targets
  set targets {}
  dict for {name shortfall} $output_shortfall {
    dict set targets $name [expr {[pin_required [get_pins $name] max] + $shortfall}]
  }
  repair_slice_outputs $targets
  lappend rerouted {*}[route_changes $routed]
  extract_slow
  report_slice_budgets "after the second repair, on extracted wires" $slice_clock
}
set rerouted [lsort -unique $rerouted]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Cells and nets of the closed top, for the hold round and the record
set file [open $::env(ECO_REPORTS)/closed_cells.txt w]
foreach name [lsort [array names start_master]] {
  puts $file [list $name $start_master($name) {*}$start_place($name)]
}
close $file
set file [open $::env(ECO_REPORTS)/closed_nets.txt w]
foreach name [lsort [array names start_pins]] {
  puts $file $name
}
close $file
set file [open $::env(ECO_REPORTS)/rerouted_nets.txt w]
puts $file [join $rerouted \n]
close $file
set file [open $::env(ECO_REPORTS)/fillers.txt w]
puts $file [join [dict keys $fillers] \n]
close $file

puts "eco: [expr {[clock seconds] - $started}] s"
write_db $::env(ECO_DB)
