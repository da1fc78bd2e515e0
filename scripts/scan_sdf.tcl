# Delays of a routed level in shift mode, written as SDF for the timed scan simulation
foreach name {SDC SPEF SDF} {
  if {![info exists ::env($name)]} {
    error "scan sdf: $name is not set"
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The slice is read from its routed database. The top is read as netlists of
# both levels, so that one timing graph holds the clock tree of the spine and
# those of the slices, and the SDF gives every flop its own clock arrival.
if {[info exists ::env(SLICE_NETLIST)]} {
  set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(SLICE_NETLIST)
  link_design stonefish_zsd
  foreach slice $slices {
    if {[get_property [get_cells $slice] ref_name] ne "zsd_slice"} {
      error "scan sdf: $slice is not a zsd_slice netlist"
    }
  }
} else {
  set slices {}
  read_db $::env(DESIGN_DB)
}

# Parasitics, constraints, parasitics again
# The port budgets of the SDC read the clock arrivals, so the parasitics are
# read once more behind it, as the flat timing does.
proc read_parasitics {slices} {
  read_spef $::env(SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
read_parasitics $slices
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $slices

# Nets without parasitics
# Tie cells and drivers with no load need none. Any other net left out means
# that a SPEF does not belong to its netlist, and its wires would simulate
# with no delay.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set said [utl::redirectStringEnd]
set unannotated 0
foreach line [split $said "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    error "scan sdf: unannotated driver '$name' not found"
  }
  # An unconnected pin gives NULL, not an empty list, when the design comes
  # from a database
  set net [get_nets -quiet -of_objects $pins]
  if {$net in {"" NULL}} continue
  set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$loads == 0} continue
  if {[get_cells -quiet -of_objects $pins -filter "ref_name =~ TIE*"] ne ""} continue
  incr unannotated
  puts "scan sdf: net of $name has no parasitics"
}
if {$unannotated > 0} {
  error "scan sdf: $unannotated driven nets have no parasitics"
}

# Hold slack in shift, for the run record beside the simulation
report_worst_slack -min
report_checks -path_delay min -fields {slew capacitance} -digits 1
puts [format "scan sdf: hold %.1f setup %.1f" [worst_slack -min] [worst_slack -max]]

write_sdf -digits 4 -compute_unused_arcs $::env(SDF)
