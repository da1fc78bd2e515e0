# Flat timing of the top in one mode and corner, with every slice read as its
# own netlist and parasitics
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "flat timing: $name $::env($name) cannot be read"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design stonefish_zsd
foreach slice $slices {
  if {[get_property [get_cells $slice] ref_name] ne "zsd_slice"} {
    error "flat timing: $slice is not a zsd_slice netlist"
  }
}

# Named logic of the slices
# Each pattern names cells inside a slice, and must match in every slice, so
# that a netlist without that logic fails here.
set logic {}
if {[info exists ::env(FLAT_LOGIC)]} {
  set logic $::env(FLAT_LOGIC)
}
foreach pattern $logic {
  foreach slice $slices {
    if {[llength [get_cells -quiet $slice/$pattern]] == 0} {
      error "flat timing: no cell $slice/$pattern"
    }
  }
}

# Parasitics, constraints, parasitics again
# The SDC's port budgets read the clock arrivals, and its loads are timed
# wrongly until the SPEF is read after them, so the files are read twice.
proc read_parasitics {slices} {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
read_parasitics $slices
if {$::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
read_parasitics $slices

# Nets without parasitics
# Tie cells and drivers with no load need none. Any other net left out means
# that a SPEF does not match its netlist.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set said [utl::redirectStringEnd]
set unannotated 0
foreach line [split $said "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    error "flat timing: unannotated driver '$name' not found"
  }
  set net [get_nets -quiet -of_objects $pins]
  if {$net eq ""} continue
  set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$loads == 0} continue
  if {[get_cells -quiet -of_objects $pins -filter "ref_name =~ TIE*"] ne ""} continue
  incr unannotated
  if {$unannotated <= 20} {
    puts "flat: net of $name has no parasitics"
  }
}

# Whole design
puts "flat $mode [string toupper $corner]: top and slices from [file tail $::env(TOP_NETLIST)] and [file tail $::env(SLICE_NETLIST)], parasitics $::env(PARASITICS)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1

# Paths across a slice boundary
# Scan pins carry no data in the functional mode, so there only the
# functional pins count.
set boundary {}
foreach pin [get_pins [lmap slice $slices {string cat $slice /*}]] {
  set port [get_property $pin name]
  if {$port eq "clk"} continue
  if {$mode eq "func" && [string match scan_* $port]} continue
  lappend boundary $pin
}
set boundary_slack {}
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "flat timing: no $delay path crosses a slice boundary"
  }
  puts "\nworst $delay paths across a slice boundary"
  puts [format "%10s  %s" slack "startpoint -> endpoint"]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    puts [format "%10.1f  %s -> %s" $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  dict set boundary_slack $delay $worst
  report_checks -path_delay $delay -through $boundary -fields {slew capacitance fanout} -digits 1
}

# Worst paths by instance
# An endpoint counts for the slice that holds it, and every other endpoint
# (the top's own registers and its output ports) for the spine.
set instances [concat $slices spine]
set worst {}
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set instance [lindex [split $endpoint /] 0]
    if {$instance ni $slices || $instance eq $endpoint} {
      set instance spine
    }
    if {![dict exists $worst $delay $instance] || [get_property $path slack] < [get_property [dict get $worst $delay $instance] slack]} {
      dict set worst $delay $instance $path
    }
  }
}
proc path_line {label check path} {
  format "%-48s %-5s %8.1f  %s -> %s" $label $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
puts "\nworst paths by instance, slack in ps"
foreach instance $instances {
  foreach delay {max min} check {setup hold} {
    if {![dict exists $worst $delay $instance]} {
      error "flat timing: no $check path ends in $instance"
    }
    puts [path_line $instance $check [dict get $worst $delay $instance]]
  }
}

# Paths launched and captured by the named logic
if {[llength $logic]} {
  puts "\nworst paths from and to the named logic, slack in ps"
}
foreach pattern $logic {
  foreach slice $slices {
    set cells [get_cells $slice/$pattern]
    foreach delay {max min} check {setup hold} {
      foreach direction {from to} {
        set label "$direction $slice/$pattern"
        set paths [find_timing_paths -path_delay $delay -$direction $cells -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
          puts [format "%-48s %-5s %8s" $label $check none]
          continue
        }
        set path [lindex $paths 0]
        foreach other $paths {
          if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
          }
        }
        puts [path_line $label $check $path]
      }
    }
  }
}
foreach pattern $logic {
  set cells [get_cells [lmap slice $slices {string cat $slice / $pattern}]]
  foreach delay {max min} {
    foreach direction {from to} {
      report_checks -path_delay $delay -$direction $cells -fields {slew capacitance fanout} -digits 1
    }
  }
}

puts [format "flat summary: mode %s corner %s setup %.1f tns %.1f hold %.1f boundary_setup %.1f boundary_hold %.1f unannotated %d parasitics %s" \
  $mode $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
  [dict get $boundary_slack max] [dict get $boundary_slack min] $unannotated $::env(PARASITICS)]
