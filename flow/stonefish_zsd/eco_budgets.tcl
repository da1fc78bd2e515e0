# Slice port budgets as seen from the top, for the ECO's repair and reports

# Port groups held to their budgets, in the order of the reports. The scan
# ports are left out, since the chains are idle in this mode.
set slice_input_groups {
  in_valid in_data in_tag in_tile in_block in_last
  wgt_valid wgt_addr wgt_data
  cfg_valid cfg_addr cfg_wdata rst_n
}
set slice_output_groups {out_value out_weight out_slot out_done in_credit}

# Port delays of the slice's constraints, as {direction bound value ports} in
# the file's order. Only the forms that those constraints use are read, and
# any other delay line stops the ECO, because a budget read wrongly would
# steer the repair unnoticed.
proc read_slice_delays {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {\\\n} $text { } text

  set values {}
  set delays {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^set (\w+) (.+)$} $line -> name value]} {
      dict set values $name $value
      continue
    }
    if {![regexp {^set_(input|output)_delay\M} $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay \{\*\}\$clock_side -(max|min) (\S+) \[get_ports (\{[^{}]*\}|[^\s{}\[\]]+)\]$} \
            $line -> direction bound value ports]} {
      error "eco: unparsed delay line in $file: $line"
    }
    if {![dict exists $values clock_side] || [dict get $values clock_side] ne {[at_mean_arrival clk]}} {
      error "eco: $file does not count its budgets from the mean clock arrival: $line"
    }
    if {[regexp {^\$(\w+)$} $value -> name]} {
      if {![dict exists $values $name]} {
        error "eco: $file uses $name before setting it: $line"
      }
      set value [dict get $values $name]
    }
    if {![string is double -strict $value]} {
      error "eco: no delay in ps in $file: $line"
    }
    lappend delays [list $direction $bound $value [string trim $ports "{}"]]
  }
  return $delays
}

set slice_sdc $::env(SLICE_SDC)
set slice_delays [read_slice_delays $slice_sdc]

# Budget of one slice port, taken from the last line that names it, as in the
# constraints themselves
proc slice_port_delay {direction bound port} {
  global slice_sdc slice_delays
  set delay {}
  foreach line $slice_delays {
    lassign $line line_direction line_bound value ports
    if {$line_direction ne $direction || $line_bound ne $bound} {
      continue
    }
    foreach pattern $ports {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set delay $value
      }
    }
  }
  if {$delay eq {}} {
    error "eco: $slice_sdc sets no $bound $direction delay on $port"
  }
  return $delay
}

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
  global slice_input_groups
  lassign $slice_clock early_insertion late_insertion
  set table {}
  foreach slice [get_cells -filter "ref_name == zsd_slice" u_slice_*] {
    set name [get_full_name $slice]
    set clock_pin [get_pins $name/clk]
    set clock_late [get_property $clock_pin arrival_max_rise]
    set clock_early [get_property $clock_pin arrival_min_rise]
    foreach group $slice_input_groups {
      set found 0
      foreach pin [get_pins $name/$group*] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set pin_name [get_property $pin lib_pin_name]
        if {![string match $group $pin_name] && ![string match "$group\\\[*" $pin_name]} {
          continue
        }
        incr found
        set budget [slice_port_delay input max $pin_name]
        set hold [slice_port_delay input min $pin_name]
        set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        lappend table [list $name $group $pin_name $late [expr {$clock_late + $late_insertion + $budget}] \
                         $early [expr {$clock_early + $early_insertion + $hold}]]
      }
      if {!$found} {
        error "eco: $name has no input pin of group $group"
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
  global slice_output_groups
  lassign $slice_clock early_insertion late_insertion corner
  set period [get_property [get_clocks clk] period]
  set table {}
  foreach slice [get_cells -filter "ref_name == zsd_slice" u_slice_*] {
    set name [get_full_name $slice]
    set clock_pin [get_pins $name/clk]
    set reference_late [expr {[get_property $clock_pin arrival_max_rise] + $late_insertion}]
    set reference_early [expr {[early_clock_arrival $name $corner] + $early_insertion}]
    foreach group $slice_output_groups {
      set found 0
      foreach pin [get_pins $name/$group*] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        incr found
        set pin_name [get_property $pin lib_pin_name]
        set budget [slice_port_delay output max $pin_name]
        set hold [slice_port_delay output min $pin_name]
        set required [pin_required $pin max]
        set hold_required [pin_required $pin min]
        if {$required eq {} || $hold_required eq {}} {
          error "eco: no path leaves $name/$pin_name"
        }
        lappend table [list $name $group $pin_name [expr {$reference_early + $period - $required}] $budget \
                         [expr {$hold_required - $reference_late}] [expr {-$hold}]]
      }
      if {!$found} {
        error "eco: $name has no output pin of group $group"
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
