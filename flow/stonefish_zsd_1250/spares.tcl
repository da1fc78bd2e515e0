# Spare cell groups, after global placement and before the repairs and
# detailed placement
source [file join [file dirname [info script]] .. zsd_slice_1250 spare_groups.tcl]

# The spine's rows are sampled whole, a point in each square micron outside
# the channels, in place of its placed cells. Repair buffers the long buses
# in rows that global placement left empty, and one such buffer stood 26.1 um
# from the nearest group when the cells were sampled. The square's size adds
# 1 um to the margin.
set spares::margin 3.0
proc spares::read_samples {} {
  variable core_width
  variable core_height
  variable row_height
  variable channels
  variable samples {}
  variable bins
  array unset bins
  for {set j 0} {$j < int($core_height)} {incr j} {
    set y [expr {$j + 0.5}]
    set row [expr {int($y / $row_height)}]
    for {set i 0} {$i < int($core_width)} {incr i} {
      set x [expr {$i + 0.5}]
      if {[in_row $row $x $x] && ![overlaps $x $y $x $y $channels]} {
        lappend bins($i,$j) [llength $samples]
        lappend samples [list $x $y]
      }
    }
  }
}

# The configuration registers are the flops that first_place.tcl holds in the
# cfg_registers region, whose group goes beside it.
spares::insert {
  ahb_regs {u_ahb_regs.*}
  config_registers {u_core_status.cfg_*}
}
