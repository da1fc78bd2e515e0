# Slice port budgets against the top timed flat. Each pin of the four slices
# is measured against the clock at the slice's reference register, the way
# the slice's SDC measures it, and compared with that port's budget.
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC PORT_TABLE} {
  if {![file readable $::env($name)]} {
    error "slice budgets: $name $::env($name) cannot be read"
  }
}

# Ports of the slice alone
set ports {}
set port_pins {}
set stream [open $::env(PORT_TABLE)]
while {[gets $stream line] >= 0} {
  set fields [split $line " "]
  switch -exact -- [lindex $fields 0]/[llength $fields] {
    period/2 {
      set period [lindex $fields 1]
    }
    reference/2 {
      set reference [lindex $fields 1]
    }
    clock/2 - constant/2 {
      dict set ports [lindex $fields 1] kind [lindex $fields 0]
    }
    port/5 {
      lassign $fields - port direction max min
      dict set ports $port kind $direction
      dict set ports $port max $max
      dict set ports $port min $min
      dict set port_pins $port {}
    }
    unloaded/2 {
      dict set ports [lindex $fields 1] kind unloaded
    }
    load/5 - driver/5 {
      lassign $fields - port pin early late
      if {![dict exists $port_pins $port]} {
        error "slice budgets: [lindex $fields 0] of $port before its port line"
      }
      dict lappend port_pins $port [list $pin $early $late]
    }
    default {
      error "slice budgets: unparsed line of $::env(PORT_TABLE): $line"
    }
  }
}
close $stream
if {![info exists period] || ![info exists reference]} {
  error "slice budgets: $::env(PORT_TABLE) has no period or reference pin"
}

# Both levels flat
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design stonefish_zsd
foreach slice $slices {
  if {[get_property [get_cells $slice] ref_name] ne "zsd_slice"} {
    error "slice budgets: $slice is not a zsd_slice netlist"
  }
}

# The SDC's port budgets read the clock arrivals, and its loads are timed
# wrongly until the SPEF is read after them, so the files are read twice.
proc read_parasitics {slices} {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
read_parasitics $slices
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $slices

# {early late} arrival or {hold setup} required time at a pin, both
# transitions taken, or with clock_pin the rising clk edge alone. A slice's budgets are
# all on clk, so a pin timed from another clock fails.
proc clock_times {report pin {clock_pin 0}} {
  with_output_to_variable text [list $report -digits 3 $pin]
  set early ""
  set late ""
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      error "slice budgets: unparsed line of $report $pin: $line"
    }
    if {$clock ne "clk"} {
      error "slice budgets: $pin is timed from clock $clock"
    }
    if {$clock_pin} {
      if {$edge ne "^"} continue
      set fall_early ---
      set fall_late ---
    }
    # The tightest of each: for arrivals the earliest early and the latest
    # late, for required times the latest hold and the earliest setup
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

proc port_group {port} {
  regsub {\[[0-9]+\]$} $port {} base
  if {$base in {rst_n scan_in scan_out in_credit}} {
    return $base
  }
  return [lindex [split $base _] 0]_
}

# Figures per pin
# Inputs: the arrival at the port is the arrival at each cell behind it less
# the slice's own wire delay to that cell, taken from the slice alone.
# Outputs: the spine's need is the reference clock plus one period less the
# required time at the pin, which holds the spine's logic, setup and
# uncertainty. Its hold need is the required time less the reference clock,
# and may be at most minus the -min output delay.
set failures {}
set checked 0
set rows {}
set unloaded {}
foreach slice $slices {
  set slice_ports {}
  foreach pin [get_pins $slice/*] {
    dict set slice_ports [get_property $pin name] 1
  }
  dict for {port values} $ports {
    if {![dict exists $slice_ports $port]} {
      error "slice budgets: $slice has no pin $port"
    }
  }
  dict for {port -} $slice_ports {
    if {![dict exists $ports $port]} {
      error "slice budgets: $slice/$port has no port in the slice SDC"
    }
  }

  lassign [clock_times report_arrival $slice/$reference 1] reference_early reference_late
  if {$reference_early eq "" || $reference_late eq ""} {
    error "slice budgets: no clock arrival at $slice/$reference"
  }

  dict for {port values} $ports {
    set kind [dict get $values kind]
    if {$kind in {clock constant}} continue
    if {$kind eq "unloaded"} {
      dict lappend unloaded $slice $port
      continue
    }
    set group [port_group $port]
    set max [dict get $values max]
    set min [dict get $values min]
    set late ""
    set early ""
    foreach item [dict get $port_pins $port] {
      lassign $item pin wire_early wire_late
      lassign [clock_times [expr {$kind eq "input" ? "report_arrival" : "report_required"}] $slice/$pin] pin_early pin_late
      if {$pin_early eq "" || $pin_late eq ""} {
        error "slice budgets: no [expr {$kind eq "input" ? "arrival" : "required time"}] at $slice/$pin of $port"
      }
      set at_port_late [expr {$pin_late + $wire_late}]
      set at_port_early [expr {$pin_early + $wire_early}]
      if {$late eq "" || $at_port_late > $late} {
        set late $at_port_late
      }
      if {$early eq "" || $at_port_early < $early} {
        set early $at_port_early
      }
    }
    if {$late eq ""} {
      error "slice budgets: $port has neither a load nor a driver"
    }
    if {$kind eq "input"} {
      set figures [list max [expr {$late - $reference_late}] $max min [expr {$early - $reference_early}] $min]
    } else {
      set figures [list max [expr {$reference_early + $period - $late}] $max min [expr {$early - $reference_late}] [expr {0.0 - $min}]]
    }
    foreach {side figure budget} $figures {
      set margin [expr {$kind eq "input" && $side eq "min" ? $figure - $budget : $budget - $figure}]
      incr checked
      if {$margin < 0} {
        lappend failures [list $margin [format "FAIL %s/%s %s %s %.1f ps against its budget of %.1f ps, %.1f ps over" \
          $slice $port $kind $side $figure $budget [expr {-$margin}]]]
      }
      set key [list $slice $group $side]
      if {![dict exists $rows $key] || $margin < [lindex [dict get $rows $key] 3]} {
        dict set rows $key [list $port $figure $budget $margin $kind]
      }
    }
  }
}

# Table
puts "\nslice port budgets, func SS, times in ps from the slice's reference register $reference"
puts [format "%-10s %-10s %-6s %-4s %-22s %8s %8s %8s" instance group kind side "worst pin" figure budget margin]
foreach key [lsort [dict keys $rows]] {
  lassign $key slice group side
  lassign [dict get $rows $key] port figure budget margin kind
  puts [format "%-10s %-10s %-6s %-4s %-22s %8.1f %8.1f %8.1f%s" $slice $group $kind $side $port $figure $budget $margin \
    [expr {$margin < 0 ? "  FAIL" : ""}]]
}
dict for {slice names} $unloaded {
  puts "$slice: [llength $names] input pins reach no cell inside the slice and are not measured: [lsort -dictionary $names]"
}
foreach failure [lsort -real -index 0 $failures] {
  puts [lindex $failure 1]
}
puts "budget result: $checked checks on [dict size $ports] slice ports in [llength $slices] instances, [llength $failures] failed"
