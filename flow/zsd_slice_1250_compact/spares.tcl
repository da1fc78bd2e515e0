# Spare cell groups of the compact slice, after global placement: the grade's
# rule, with the grid laid 3 um short of the reach in place of 2
# The SRAM clock buffers go in with the tree, after the groups, and on the
# first routed slice sram_clock_buffer_0 stood 25.1 um from its nearest group.
source [file join [file dirname [info script]] .. zsd_slice_1250 spare_groups.tcl]
set spares::margin 3.0

spares::insert {
  config {u_config.*}
  steal_arbiter {u_steal_arbiter.*}
}
