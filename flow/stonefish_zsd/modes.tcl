# Constraints of both modes once the clock tree is built
set ::clock_tree_built 1

# Modes and scenes
# The shift mode gets scenes of its own at both corners, so that repairs also meet the checks
# that only it has, such as the removal of the reset synchronizers' first stages against the
# tester's rst_n and hresetn.
set_mode func
read_sdc $::env(TOP_SDC)
read_sdc -mode shift $::env(TOP_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
set_propagated_clock [all_clocks]
utl::info FLW 933 "timing scenes [join [lmap scene [sta::scenes] {$scene name}] {, }]"

# scan_en is left free in the functional mode, so that hold on the scan paths is repaired with the
# functional paths
unset_case_analysis [get_ports scan_en]
