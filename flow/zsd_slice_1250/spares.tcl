# Spare cell groups, after global placement and before the repairs and
# detailed placement
source [file join [file dirname [info script]] spare_groups.tcl]

spares::insert {
  config {u_config.*}
  steal_arbiter {u_steal_arbiter.*}
}
