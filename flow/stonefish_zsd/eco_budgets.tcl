# Slice port budgets as seen from the top, for the ECO's repair and reports

# Budgets of the slice's own constraints, by input group (ps)
set slice_budget_groups {
  in_valid 300 in_data 300 in_tag 300 in_tile 300 in_block 300 in_last 300
  wgt_valid 300 wgt_addr 300 wgt_data 300
  cfg_valid 400 cfg_addr 400 cfg_wdata 400 rst_n 400
}
set slice_input_hold 10

# Output budgets (ps), the spine's need after the pin
set slice_output_groups {
  out_value 180 out_weight 180 out_slot 180 out_done 180 in_credit 180
}
set slice_output_hold 0

proc read_slice_clock {file} {
  set channel [open $file]
  lassign [string trim [read $channel]] corner early late
  close $channel
  return [list $early $late $corner]
}

# Early clock at a slice's clock pin in one corner. The pin property gives the
# earliest arrival over every loaded corner, which in a session with both
# corners is the fast one, so it is read from the capture clock of a setup
# check at the slice's in_valid pin instead.
proc early_clock_arrival {slice corner} {
  set corner_option {}
  if {[llength [sta::corners]] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach path_end [find_timing_paths -path_delay max {*}$corner_option -to [get_pins $slice/in_valid] \
                      -group_path_count 1] {
    return [expr {([$path_end target_clk_arrival] - [$path_end target_clk_time]) * 1e12}]
  }
  error "eco: no setup check at $slice/in_valid"
}

proc pin_required {pin min_max} {
  set required {}
  foreach edge {rise fall} {
    set slack [get_property $pin slack_${min_max}_$edge]
    if {$slack ne "INF" && abs($slack) < 1e6} {
      lappend required [expr {[get_property $pin arrival_${min_max}_$edge] + \
                                ($min_max eq "max" ? $slack : -$slack)}]
    }
  }
  if {![llength $required]} {
    return {}
  }
  return [expr {$min_max eq "max" ? [tcl::mathfunc::min {*}$required] : [tcl::mathfunc::max {*}$required]}]
}

# One line a slice pin: instance, group, pin, latest arrival and its limit,
# earliest arrival and its limit. The slice's budgets count from the clock
# at its reference register, which the top sees at the slice's clock pin plus
# the insertion inside the slice, late for setup and early for hold.
proc slice_budget_table {slice_clock} {
  global slice_budget_groups slice_input_hold
  lassign $slice_clock early_insertion late_insertion
  set table {}
  foreach slice [get_cells -filter "ref_name == zsd_slice" u_slice_*] {
    set name [get_full_name $slice]
    set clock_pin [get_pins $name/clk]
    set clock_late [get_property $clock_pin arrival_max_rise]
    set clock_early [get_property $clock_pin arrival_min_rise]
    dict for {group budget} $slice_budget_groups {
      foreach pin [get_pins $name/$group*] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set pin_name [get_property $pin lib_pin_name]
        if {![string match $group $pin_name] && ![string match "$group\\\[*" $pin_name]} {
          continue
        }
        set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        lappend table [list $name $group $pin_name $late [expr {$clock_late + $late_insertion + $budget}] \
                         $early [expr {$clock_early + $early_insertion + $slice_input_hold}]]
      }
    }
  }
  return $table
}

# One line a slice output pin: instance, group, pin, the spine's need after
# the pin and its budget, the hold figure and its limit. The need is the
# reference register's early clock plus one period, less the required time at
# the pin. The hold figure is the required hold time at the pin less the
# reference register's late clock.
proc slice_output_table {slice_clock} {
  global slice_output_groups slice_output_hold
  lassign $slice_clock early_insertion late_insertion corner
  set period [get_property [get_clocks clk] period]
  set table {}
  foreach slice [get_cells -filter "ref_name == zsd_slice" u_slice_*] {
    set name [get_full_name $slice]
    set clock_pin [get_pins $name/clk]
    set reference_late [expr {[get_property $clock_pin arrival_max_rise] + $late_insertion}]
    set reference_early [expr {[early_clock_arrival $name $corner] + $early_insertion}]
    dict for {group budget} $slice_output_groups {
      foreach pin [get_pins $name/$group*] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set pin_name [get_property $pin lib_pin_name]
        set required [pin_required $pin max]
        set hold_required [pin_required $pin min]
        if {$required eq {} || $hold_required eq {}} {
          error "eco: no path leaves $name/$pin_name"
        }
        lappend table [list $name $group $pin_name [expr {$reference_early + $period - $required}] $budget \
                         [expr {$hold_required - $reference_late}] [expr {-$slice_output_hold}]]
      }
    }
  }
  return $table
}

# Worst setup and hold margin of each slice and group
proc report_slice_budgets {title slice_clock} {
  set worst {}
  foreach row [slice_budget_table $slice_clock] {
    lassign $row slice group pin late late_limit early early_limit
    set key "$slice $group"
    set setup [expr {$late_limit - $late}]
    set hold [expr {$early - $early_limit}]
    if {![dict exists $worst $key]} {
      dict set worst $key [list $setup $pin $late $hold]
      continue
    }
    lassign [dict get $worst $key] worst_setup worst_pin worst_late worst_hold
    if {$setup < $worst_setup} {
      set worst_setup $setup
      set worst_pin $pin
      set worst_late $late
    }
    dict set worst $key [list $worst_setup $worst_pin $worst_late [expr {min($worst_hold, $hold)}]]
  }
  puts "eco: $title"
  puts [format "budget: %-10s %-10s %-14s %9s %9s %9s" slice group "worst pin" "late ps" "setup ps" "hold ps"]
  foreach {key values} $worst {
    lassign $key slice group
    lassign $values setup pin late hold
    puts [format "budget: %-10s %-10s %-14s %9.1f %9.1f %9.1f" $slice $group $pin $late $setup $hold]
  }

  set worst {}
  foreach row [slice_output_table $slice_clock] {
    lassign $row slice group pin need budget hold_figure hold_limit
    set key "$slice $group"
    set setup [expr {$budget - $need}]
    set hold [expr {$hold_limit - $hold_figure}]
    if {![dict exists $worst $key]} {
      dict set worst $key [list $setup $pin $need $hold]
      continue
    }
    lassign [dict get $worst $key] worst_setup worst_pin worst_need worst_hold
    if {$setup < $worst_setup} {
      set worst_setup $setup
      set worst_pin $pin
      set worst_need $need
    }
    dict set worst $key [list $worst_setup $worst_pin $worst_need [expr {min($worst_hold, $hold)}]]
  }
  puts [format "budget: %-10s %-10s %-14s %9s %9s %9s" slice group "worst pin" "need ps" "setup ps" "hold ps"]
  foreach {key values} $worst {
    lassign $key slice group
    lassign $values setup pin need hold
    puts [format "budget: %-10s %-10s %-14s %9.1f %9.1f %9.1f" $slice $group $pin $need $setup $hold]
  }
}
