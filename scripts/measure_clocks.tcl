# Clock figures of a level with its tree, sourced by measure_targets.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Flops by name, without macros and clock gates
set flops [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  dict set flops [get_full_name $cell] $pin
}

# Port registers
# These are the flops that an input reaches at a data pin, or that reach an
# output. Scan, test, clock and asynchronous reset ports are left out. The
# slice's rst_n is a synchronous input, and the top's resets are not.
set skipped {^(scan_.*|test_mode|clk|hclk|hresetn)$}
if {$level eq "stonefish_zsd"} {
  set skipped {^(scan_.*|test_mode|clk|hclk|hresetn|rst_n)$}
}
set inputs [lmap port [get_ports -quiet -filter "direction == input" *] {
  if {[regexp $skipped [get_full_name $port]]} continue
  set port
}]
set outputs [lmap port [get_ports -quiet -filter "direction == output" *] {
  if {[regexp $skipped [get_full_name $port]]} continue
  set port
}]
set port_flops [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $flops $cell] && [get_property $pin name] ne "CLK"} {
    dict set port_flops $cell 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [dict exists $flops [get_full_name $cell]]} {
    dict set port_flops [get_full_name $cell] 1
  }
}

# Insertion delay and skew
# Each flop counts with the late arrival of the rising edge at its clock pin,
# at the slow corner, and the skew is the spread of these arrivals.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach {group members} [list all [dict keys $flops] port [dict keys $port_flops]] {
    set arrivals {}
    foreach cell $members {
      set pin [dict get $flops $cell]
      if {$clock_name ni [lmap each [get_property $pin clocks] {get_name $each}]} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} continue
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    figure latency_${group}_${clock_name}_ps [format "%.1f %.1f %d" $low $high [llength $arrivals]]
  }
}
