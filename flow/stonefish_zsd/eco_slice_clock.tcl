# Clock arrival at the changed slice's port reference register, one corner a session

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SLICE_DB)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLICE_SPEF)

# The slice's input budgets count from the register that at_mean_arrival
# picks, so the top's target at a slice pin is this arrival past the pin's
# own clock arrival, plus the budget.
set reference [lindex [at_mean_arrival clk] end]
set late [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
puts [format "eco: reference register %s, clock arrival %.1f to %.1f ps" [get_full_name $reference] $early $late]
set file [open $::env(SLICE_CLOCK) w]
puts $file [list $::env(SLICE_CORNER) [format %.1f $early] [format %.1f $late]]
close $file
