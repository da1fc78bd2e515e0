# Detailed routing hook of the 1.25 GHz top (POST_DETAIL_ROUTE_TCL, set in flow.mk)

set_dont_use $::env(DONT_USE_CELLS)

# Constraints and slice budgets on the routed clock
# As in the top's hook, with the grade's limits to the slice pins set again from the routed clock
# tree and extracted wires. Held from the tree's stage alone, two deal-buffer paths of the top with
# spares came out 0.6 and 11.5 ps past their slice budget after routing. The tree stage's input
# hold in hand is not set again here: its hold buffers at this stage cost act_data 25 ps of setup
# and failed it by 10.9 ps.
source [file join [file dirname [info script]] .. flow stonefish_zsd modes.tcl]
source [file join [file dirname [info script]] .. flow stonefish_zsd_1250 slice_limits.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
hold_slice_budgets [dict create slow $::env(SLICE_SLOW_LIB) fast $::env(SLICE_FAST_LIB)]

# Repair of both modes on extracted wires
repair_routed_timing -setup_margin 10 -hold_margin 5 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Hold buffers off setup misses, 15 ps of hold kept at the fast corner
source [file join [file dirname [info script]] .. flow stonefish_zsd_1250 hold_trim.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
trim_hold_buffers 15
