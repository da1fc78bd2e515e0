# Placed timing of the compact slice, then the memory clock gates' enables
source [file join [file dirname [info script]] .. zsd_slice_1250 report_place.tcl]

# Enable of each memory clock gate, as a path class of its own. The clocks are
# ideal here, so the gate's lead on the tree, which tree_repair.tcl logs with
# each enable's slack, is not yet counted.
set enable_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach load [$output getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend enable_pins [get_pins [$inst getName]/ENA]
      break
    }
  }
}
if {[llength $enable_pins] != 16} {
  error "[llength $enable_pins] memory clock gates found, 16 expected"
}
group_path -name memory_gate_enable -to $enable_pins
report_checks -path_delay max -path_group memory_gate_enable -group_path_count 16 -format end
report_checks -path_delay max -path_group memory_gate_enable -fields {slew capacitance fanout} -digits 1
foreach pin $enable_pins {
  puts [format "memory gate enable %s slack %.1f ps" [get_full_name $pin] [get_property $pin slack_max]]
}
