# Clock entry, slice trunk and timing repair after the tree
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]

# Clock entry
# The port's net runs about 100 um up the channel between the south slices, and both the spine's
# root buffer and the slices' trunk used to hang on it, so no part of that wire was common to the
# two branches and none of its variation was credited back. One buffer at the wire's north end now
# takes it alone, and every branch starts on its output. The channel has no rows, so the buffer
# cannot stand at the port. The wire gets double spacing, which keeps the ingress wires beside it
# further off. It keeps the default width, because the kit's width tables allow nothing between
# one and five times that on M4 to M7, and a wider wire adds capacitance that the port's driver
# must charge.
set loads [lmap iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set x_total 0
set y_total 0
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  incr x_total $x
  incr y_total $y
}
set entry [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_entry]
set clock_net [odb::dbNet_create $block clock_entry_out]
$clock_net setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $clock_net
}
[$entry findITerm A] connect $port_net
[$entry findITerm Y] connect $clock_net
$entry setLocation [expr {$x_total / [llength $loads]}] [expr {$y_total / [llength $loads]}]
$entry setPlacementStatus PLACED
create_ndr -name clock_entry_wire -spacing *2
assign_ndr -ndr clock_entry_wire -net [$port_net getName]
utl::info FLW 933 "clock entry buffer takes [llength $loads] loads off the port's net"

# Clock pins by side
# The east pair of slice clock pins stands about 14 um further from the die's centre than the
# west pair. The trunk's head stands on the spine's centre line midway between the two pairs, so
# both arms are equally long, and each arm's buffer stands between the two pins of its side.
set sides [dict create west {} east {}]
set x_sum [dict create west 0 east 0]
set y_sum 0
foreach iterm $::slice_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set side [expr {[[$iterm getInst] getName] in {u_slice_0 u_slice_2} ? "west" : "east"}]
  dict lappend sides $side $iterm
  dict incr x_sum $side $x
  incr y_sum $y
}
set centre_y [expr {$y_sum / 4}]
set arm_x [dict map {side total} $x_sum {expr {$total / 2}}]
set head_x [expr {([dict get $arm_x west] + [dict get $arm_x east]) / 2}]

# Head, arms and their nets
proc trunk_buffer {block name net master x y input} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
set head [trunk_buffer $block slice_clock_head slice_clock_trunk BUFx16f_ASAP7_75t_L $head_x $centre_y $clock_net]
set trunk [[$head findITerm Y] getNet]
foreach side {west east} {
  set arm [trunk_buffer $block slice_clock_arm_$side slice_clock_$side BUFx12f_ASAP7_75t_L \
    [dict get $arm_x $side] $centre_y $trunk]
  foreach iterm [dict get $sides $side] {
    $iterm connect [[$arm findITerm Y] getNet]
  }
  lappend trunk_cells $arm
}
lappend trunk_cells $head $entry
detailed_placement
global_connect

# Constraints of both modes
source [file join [file dirname [info script]] .. stonefish_zsd modes.tcl]
estimate_parasitics -placement

source [file join [file dirname [info script]] slice_limits.tcl]

# Clock arrival at a pin in one corner, midway between early and late
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2}]
}

# Spine's mean register arrival less the slices' mean register arrival, in one corner
set view_lib [dict create slow $::env(SLICE_SLOW_LIB) fast $::env(SLICE_FAST_LIB)]
proc slice_lag {corner spine_mean view_lib} {
  set worst ""
  foreach pin [get_pins u_slice_*/clk] {
    set slew [get_property $pin slew_max_rise]
    set lag [expr {$spine_mean - [pin_arrival $pin $corner] - [view_insertion [dict get $view_lib $corner] $slew]}]
    if {$worst eq "" || abs($lag) > abs($worst)} {
      set worst $lag
    }
  }
  return $worst
}

# Tap of the head
# The head hangs on the net of the spine's tree that puts the slices' mean register arrival,
# their pin's arrival plus their view's insertion delay, nearest the spine registers' mean. The
# nets tried are the port's, then at each level the output of the tree's buffer nearest the head.
set candidates [list $clock_net]
set net $clock_net
for {set level 0} {$level < 3} {incr level} {
  set next ""
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in $trunk_cells || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $head_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$next eq ""} {
    break
  }
  lappend candidates $next
  set net $next
}

set spine_mean [dict create]
foreach corner {slow fast} {
  dict set spine_mean $corner [mean_clock_arrival clk $corner]
}
set chosen ""
foreach net $candidates {
  [$head findITerm A] disconnect
  [$head findITerm A] connect $net
  estimate_parasitics -placement
  set lag [slice_lag slow [dict get $spine_mean slow] $view_lib]
  utl::info FLW 931 [format "slice trunk on %s: slices' registers %.1f ps before the spine's at the slow corner" [$net getName] $lag]
  if {$chosen eq "" || abs($lag) < abs([lindex $chosen 1])} {
    set chosen [list $net $lag]
  }
}
[$head findITerm A] disconnect
[$head findITerm A] connect [lindex $chosen 0]
estimate_parasitics -placement

# Head left out
# Where the slices are late even with the head on the entry buffer's net, the arms take that net
# themselves, one buffer stage earlier, if that balances better.
if {[lindex $chosen 0] eq $clock_net && [lindex $chosen 1] < 0} {
  set arms [lmap inst $trunk_cells {
    if {$inst eq $head || $inst eq $entry} continue
    set inst
  }]
  foreach arm $arms {
    [$arm findITerm A] disconnect
    [$arm findITerm A] connect $clock_net
  }
  estimate_parasitics -placement
  set lag [slice_lag slow [dict get $spine_mean slow] $view_lib]
  utl::info FLW 934 [format "slice arms on %s without the head: slices' registers %.1f ps before the spine's at the slow corner" [$clock_net getName] $lag]
  if {abs($lag) < abs([lindex $chosen 1])} {
    set trunk [[$head findITerm Y] getNet]
    [$head findITerm A] disconnect
    [$head findITerm Y] disconnect
    odb::dbInst_destroy $head
    odb::dbNet_destroy $trunk
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $head]
    set chosen [list $clock_net $lag]
  } else {
    foreach arm $arms {
      [$arm findITerm A] disconnect
      [$arm findITerm A] connect [[$head findITerm Y] getNet]
    }
  }
  estimate_parasitics -placement
}
# Trunk trim
# The taps leave the slices up to 10 ps off the spine's mean. The slices hold two thirds of the
# registers, so the die's mean clock in flat timing, from which the port budgets count, follows
# them, while the input ports' windows between setup and hold are only about 20 ps wide. The
# trunk's buffers are tried in four sizes and three threshold flavours, all alike, and the one that
# brings the slices nearest the spine's mean stays.
set trunk_buffers [lmap inst $trunk_cells {
  if {$inst eq $entry} continue
  set inst
}]
proc set_trunk_master {buffers size flavour} {
  foreach inst $buffers {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
  }
  estimate_parasitics -placement
}
set best ""
foreach size {BUFx8 BUFx10 BUFx12f BUFx16f} {
  foreach flavour {L SL R} {
    set_trunk_master $trunk_buffers $size $flavour
    set lag [slice_lag slow [dict get $spine_mean slow] $view_lib]
    utl::info FLW 936 [format "slice trunk in %s_%s: slices' registers %.1f ps before the spine's at the slow corner" $size $flavour $lag]
    if {$best eq "" || abs($lag) < abs([lindex $best 2])} {
      set best [list $size $flavour $lag]
    }
  }
}
set_trunk_master $trunk_buffers [lindex $best 0] [lindex $best 1]

foreach corner {slow fast} {
  utl::info FLW 932 [format "slice trunk on %s, %s corner: spine's registers at %.1f ps, slices' %.1f ps before them" \
    [[lindex $chosen 0] getName] $corner [dict get $spine_mean $corner] \
    [slice_lag $corner [dict get $spine_mean $corner] $view_lib]]
}

# The trunk keeps its cells through the repairs
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

# Slice input budgets and input hold
hold_slice_budgets $view_lib
keep_input_hold

# Timing repair after the tree
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
