# Every signal pin on the north edge on M5, in the spine's bus order from west
# to east: out_ lanes 0 to 3, cfg_, in_, clk and rst_n, scan_, wgt_, done,
# out_ lanes 4 to 7

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc lane_pins {lane} {
  set names {}
  for {set i 0} {$i < 8} {incr i} {
    lappend names "out_value\[[expr {8 * $lane + $i}]\]"
  }
  for {set i 0} {$i < 64} {incr i} {
    lappend names "out_weight\[[expr {64 * $lane + $i}]\]"
  }
  for {set i 0} {$i < 4} {incr i} {
    lappend names "out_slot\[[expr {4 * $lane + $i}]\]"
  }
  return $names
}

set order {}
foreach lane {0 1 2 3} {
  lappend order {*}[lane_pins $lane]
}
lappend order cfg_valid {*}[bits cfg_addr 6] {*}[bits cfg_wdata 16]
lappend order in_valid {*}[bits in_data 128] {*}[bits in_tag 8] in_tile {*}[bits in_block 3] in_last in_credit
lappend order clk rst_n
lappend order scan_en {*}[bits scan_in 8] {*}[bits scan_out 8]
lappend order wgt_valid {*}[bits wgt_addr 8] {*}[bits wgt_data 64]
lappend order out_done_valid {*}[bits out_done_slot 4] {*}[bits out_done_tag 8]
foreach lane {4 5 6 7} {
  lappend order {*}[lane_pins $lane]
}

# The list must name each port of the design exactly once
set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set missing {}
foreach name $order {
  if {$name ni $ports} {
    lappend missing $name
  }
}
set extra {}
foreach name $ports {
  if {$name ni $order} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra] || [llength [lsort -unique $order]] != [llength $order]} {
  error "pin order and ports differ: missing from the design {$missing}, not in the order {$extra}"
}

# Evenly spread over the edge, each on an M5 track
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set track_offset 0.012
set track_pitch 0.048
set tracks [expr {int(($die_right - $die_left - 2 * $track_offset) / $track_pitch)}]
set spacing [expr {double($tracks) / ([llength $order] + 1)}]
set pin_length 0.3
set i 1
foreach name $order {
  set x [expr {$die_left + $track_offset + round($i * $spacing) * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_top - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]
  incr i
}
