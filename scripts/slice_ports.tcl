# Port budgets of the slice as the timer resolves its SDC, and the wire
# delay from each port to the cells behind it, timed on the slice alone
foreach name {SLICE_NETLIST SLICE_SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "slice ports: $name $::env($name) cannot be read"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
link_design zsd_slice
read_spef $::env(SLICE_SPEF)

# The budgets only take a reference register once the clock tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(BUDGET_SDC)

# Budgets, clocks and constant ports from the written SDC
set delay_pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set clock_pattern {^create_clock -name clk -period ([0-9.]+) \[get_ports \{([^\}]+)\}\]$}
set constant_pattern {^set_case_analysis [01] \[get_ports \{([^\}]+)\}\]$}
set budgets {}
set clock_ports {}
set constant_ports {}
set reference ""
set stream [open $::env(BUDGET_SDC)]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_(input|output)_delay} $line]} {
    if {![regexp $delay_pattern $line -> direction delay side pin port]} {
      error "slice ports: unparsed line in the written SDC: $line"
    }
    if {$reference eq ""} {
      set reference $pin
    } elseif {$pin ne $reference} {
      error "slice ports: two reference pins, $reference and $pin"
    }
    if {[dict exists $budgets $port $side]} {
      error "slice ports: two -$side delays on $port"
    }
    dict set budgets $port direction $direction
    dict set budgets $port $side $delay
  } elseif {[regexp {^create_clock } $line]} {
    if {![regexp $clock_pattern $line -> period port]} {
      error "slice ports: unparsed line in the written SDC: $line"
    }
    lappend clock_ports $port
  } elseif {[regexp {^set_case_analysis } $line]} {
    if {![regexp $constant_pattern $line -> port]} {
      error "slice ports: unparsed line in the written SDC: $line"
    }
    lappend constant_ports $port
  }
}
close $stream
if {$reference eq "" || ![info exists period]} {
  error "slice ports: the written SDC has no port budget against a reference register, or no clk"
}

# {early late} of the arrival or {hold setup} of the required time at a pin,
# the tightest of both transitions, or with clock_pin the rising clk edge alone
proc clock_times {report pin {clock_pin 0}} {
  with_output_to_variable text [list $report -digits 3 $pin]
  set early ""
  set late ""
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      error "slice ports: unparsed line of $report $pin: $line"
    }
    if {$clock ne "clk"} {
      error "slice ports: $pin is timed from clock $clock"
    }
    if {$clock_pin} {
      if {$edge ne "^"} continue
      set fall_early ---
      set fall_late ---
    }
    set required [expr {$report eq "report_required"}]
    foreach value [list $rise_early $fall_early] {
      if {$value ne "---" && ($early eq "" || ($required ? $value > $early : $value < $early))} {
        set early $value
      }
    }
    foreach value [list $rise_late $fall_late] {
      if {$value ne "---" && ($late eq "" || ($required ? $value < $late : $value > $late))} {
        set late $value
      }
    }
  }
  return [list $early $late]
}

# Reference register
# Seen from the slice alone, an input's arrival must be the reference
# register's late clock plus the -max budget and its early clock plus the
# -min budget, or the budgets were not read as the slice is timed.
lassign [clock_times report_arrival $reference 1] reference_early reference_late
if {$reference_early eq "" || $reference_late eq ""} {
  error "slice ports: no clock arrival at the reference pin $reference"
}

set output [open $::env(PORT_TABLE) w]
puts $output "period $period"
puts $output "reference $reference"

# Ports
foreach port [lsort [get_ports *]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    puts $output "clock $name"
    continue
  }
  if {$name in $constant_ports} {
    puts $output "constant $name"
    continue
  }
  if {![dict exists $budgets $name max] || ![dict exists $budgets $name min]} {
    error "slice ports: $name has no -max and -min budget in the slice SDC"
  }
  set direction [dict get $budgets $name direction]
  if {$direction ne [get_property $port direction]} {
    error "slice ports: $name is an [get_property $port direction] with an $direction delay"
  }
  set max [dict get $budgets $name max]
  set min [dict get $budgets $name min]
  puts $output "port $name $direction $max $min"
  set net [get_nets -quiet -of_objects $port]
  set pins {}
  if {$net ne ""} {
    set pins [get_pins -quiet -of_objects $net]
  }

  if {$direction eq "input"} {
    if {[llength $pins] == 0} {
      puts $output "unloaded $name"
      continue
    }
    lassign [clock_times report_arrival $port] port_early port_late
    if {abs($port_late - $reference_late - $max) > 0.01 || abs($port_early - $reference_early - $min) > 0.01} {
      error "slice ports: $name arrives at $port_early:$port_late, not at the reference clock $reference_early:$reference_late plus its budgets $min and $max"
    }
    foreach pin $pins {
      if {[get_property $pin direction] ne "input"} {
        error "slice ports: input $name reaches a driver [get_full_name $pin]"
      }
      lassign [clock_times report_arrival $pin] early late
      if {$early eq "" || $late eq ""} {
        error "slice ports: no arrival at [get_full_name $pin] behind $name"
      }
      puts $output [format "load %s %s %.3f %.3f" $name [get_full_name $pin] [expr {$early - $port_early}] [expr {$late - $port_late}]]
    }
  } else {
    set drivers [lmap pin $pins {
      if {[get_property $pin direction] ne "output"} continue
      set pin
    }]
    if {[llength $drivers] != 1 || [llength $pins] != 1} {
      error "slice ports: output $name has [llength $pins] pins on its net, [llength $drivers] of them drivers"
    }
    set driver [lindex $drivers 0]
    lassign [clock_times report_required $port] port_min port_max
    lassign [clock_times report_required $driver] min max
    if {$min eq "" || $max eq "" || $port_min eq "" || $port_max eq ""} {
      error "slice ports: no required time at $name or its driver [get_full_name $driver]"
    }
    puts $output [format "driver %s %s %.3f %.3f" $name [get_full_name $driver] [expr {$port_min - $min}] [expr {$port_max - $max}]]
  }
}
close $output
