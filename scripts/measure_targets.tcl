# Figures of one level's database for scripts/targets.py, one "figure NAME VALUE" line each
set level $::env(LEVEL)
set stage $::env(STAGE)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
proc figure {name value} {
  puts "figure $::level $::stage $name $value"
}

# Areas and threshold flavours
# Taps and other cells without signal pins count in the area but not among
# the cells whose flavour is judged.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {[llength $signals] == 0} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
figure cell_area_um2 [format %.3f $cell_area]
figure macro_area_um2 [format %.3f $macro_area]
figure spare_area_um2 [format %.3f $spare_area]
figure cells $cells
figure slvt_cells $slvt

# Core
# The synthesized netlist has no core yet: its utilization takes the core of
# the floorplan.
set core [$block getCoreArea]
if {[$core dx] > 0 && [$core dy] > 0} {
  figure core_area_um2 [format %.3f [expr {[um [$core dx]] * [um [$core dy]]}]]
}

# Channels between the slices of a row
if {$level eq "stonefish_zsd" && $stage ne "synth"} {
  foreach {row west east} {south u_slice_0 u_slice_1 north u_slice_2 u_slice_3} {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    figure channel_${row}_um [format %.3f [um [expr {[$east_box xMin] - [$west_box xMax]}]]]
  }
}

# Slice outline and pins
# Every signal pin stands on the north edge, the long one, on M5, and the
# groups follow the spine's bus order from west to east.
if {$level eq "zsd_slice" && $stage ne "synth"} {
  set order {out_west cfg in clock scan wgt done out_east}
  set die [$block getDieArea]
  figure long_edge [expr {[$die dx] > [$die dy] ? "north" : "east"}]
  figure die_ratio [format %.3f [expr {double([$die dx]) / [$die dy]}]]
  set pins 0
  set off_edge 0
  set off_layer 0
  set placed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr pins
    if {[regexp {^out_(value|weight|slot)\[(\d+)\]$} $name -> field bit]} {
      set width [dict get {value 8 weight 64 slot 4} $field]
      set group [expr {$bit / $width < 4 ? "out_west" : "out_east"}]
    } elseif {[string match out_done_* $name]} {
      set group done
    } elseif {$name in {clk rst_n}} {
      set group clock
    } elseif {[regexp {^(cfg|in|scan|wgt)_} $name -> prefix]} {
      set group $prefix
    } else {
      error "measure_targets: slice pin $name belongs to no group"
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] == 0} {
      incr off_edge
      puts "pin $name has no shape"
      continue
    }
    foreach box $boxes {
      if {[$box yMax] != [$die yMax]} {
        incr off_edge
        puts "pin $name is not on the north edge"
      }
      if {[[$box getTechLayer] getName] ne "M5"} {
        incr off_layer
        puts "pin $name is on [[$box getTechLayer] getName], not M5"
      }
    }
    set box [lindex $boxes 0]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [lsearch -exact $order $group] $name]
  }
  figure pin_groups_west_to_east [lmap pin [lsort -integer -index 0 $placed] {lindex $pin 1}]
  figure pins $pins
  figure pins_off_north_edge $off_edge
  figure pins_off_m5 $off_layer
}

# Clocks, once the tree is built
if {$stage ni {synth floorplan}} {
  if {$::env(CLOCK_TREE)} {
    figure clock_tree built
    source [file join [file dirname [info script]] measure_clocks.tcl]
  } else {
    figure clock_tree none
  }
}
