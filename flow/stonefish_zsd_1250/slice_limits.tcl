# Slice input budgets and input hold of the 1.25 GHz top's tree repair

set ::slice_limits_dir [file dirname [file normalize [info script]]]

# Insertion delay of a slice's view: the mean of its shortest and longest clock tree path, at the
# pin's slew
proc view_insertion {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pin [string first {pin("clk")} $text]
  set total 0.0
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $pin]
    if {$pin < 0 || $at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "no ${kind}_clock_tree_path on the clock pin of $lib_file"
    }
    set start [string first "lu_table_template($template)" $text]
    regexp -start $start {index_1\("([^"]+)"\)} $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index [expr {$i - 1}]]
        set share [expr {($slew - $low) / ([lindex $index $i] - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

# Slice input budgets
# A slice's view asks of each input pin only what the slice's own paths need, so the repair would
# leave a pin as late as that allows, past the slice's port budget. Each input pin gets a path delay
# limit that puts its required time at the slice's register clock plus the budget, as the slice's
# constraints count it, and the repair margin comes on top. The limits are set in two steps, since
# a limit to a view's pin keeps the view's setup time: a zero limit gives the required time that
# the view adds, and the real limit is taken from that. They stay in the stage's constraints for
# the later repairs, and never reach the sign-off constraints.
proc hold_slice_budgets {view_lib} {
  set slice_sdc [file join $::slice_limits_dir .. .. constraints zsd_slice_1250_func.sdc]
  if {[info exists ::env(SLICE_BUDGET_SDC)]} {
    set slice_sdc $::env(SLICE_BUDGET_SDC)
  }
  set file [open $slice_sdc]
  set text [read $file]
  close $file
  foreach name {link_budget control_budget} {
    if {![regexp "\nset $name (\\d+)" $text -> budgets($name)]} {
      error "slice_limits.tcl: no $name in $slice_sdc"
    }
  }
  set budget_groups [list in_valid $budgets(link_budget) in_data $budgets(link_budget) in_tag $budgets(link_budget) \
    in_tile $budgets(link_budget) in_block $budgets(link_budget) in_last $budgets(link_budget) \
    wgt_valid $budgets(link_budget) wgt_addr $budgets(link_budget) wgt_data $budgets(link_budget) \
    cfg_valid $budgets(control_budget) cfg_addr $budgets(control_budget) cfg_wdata $budgets(control_budget) \
    rst_n $budgets(control_budget)]

  set targets [dict create]
  foreach slice_pin [get_pins u_slice_*/clk] {
    set slice [get_full_name [get_cells -of_objects $slice_pin]]
    set reference [expr {[get_property $slice_pin arrival_max_rise] + \
      [view_insertion [dict get $view_lib slow] [get_property $slice_pin slew_max_rise]]}]
    dict for {group budget} $budget_groups {
      foreach pin [get_pins $slice/$group*] {
        set pin_name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] ne "input" || \
            (![string equal $group $pin_name] && ![string match "$group\\\[*" $pin_name])} {
          continue
        }
        dict set targets [get_full_name $pin] [expr {$reference + $budget}]
      }
    }
  }
  set budget_pins [get_pins [dict keys $targets]]
  set_max_delay 0 -to $budget_pins
  set limits {}
  set late_pins 0
  foreach path [find_timing_paths -path_delay max -scenes slow -to $budget_pins -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path endpoint]
    set target [dict get $targets [get_full_name $pin]]
    lappend limits $pin [expr {$target - [sta::time_sta_ui [$path data_required_time]]}]
    if {[sta::time_sta_ui [$path data_arrival_time]] > $target} {
      incr late_pins
    }
  }
  if {[llength $limits] != 2 * [llength $budget_pins]} {
    error "slice_limits.tcl: paths reach [expr {[llength $limits] / 2}] of [llength $budget_pins] slice input pins"
  }
  foreach {pin limit} $limits {
    set_max_delay $limit -to $pin
  }
  utl::info FLW 935 "[llength $budget_pins] slice input pins held to their budgets, $late_pins of them late before the repair"
}

# Input hold in hand
# After routing, sign-off found 0 to 3 ps of hold left at the act_data and wgt_data inputs, where
# the repair had kept 15 ps. In this session the act_ and wgt_ inputs may arrive 5 ps before the
# clock, so the repair leaves that much more hold there. Each picosecond comes out of the same
# inputs' setup, which had 12 ps or more.
proc keep_input_hold {} {
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -min -5 [get_ports -filter "direction == input" {act_* wgt_*}]
}
