# Detailed routing hook of the top (POST_DETAIL_ROUTE_TCL, set in flow.mk)

# The flow's detailed routing step sets no barred cells
set_dont_use $::env(DONT_USE_CELLS)

# Repair of both modes on extracted wires
# The flow's last repair, at global routing, reads estimated wires and the functional mode alone.
# On the first routed top's extraction, hold at the fast corner came out 15 ps worse than its
# estimate at the ingress ports, and the shift mode missed removal at the core reset synchronizer
# by 10 ps. laypnr's repair routes and extracts again after each round.
source [file join [file dirname [info script]] .. flow stonefish_zsd modes.tcl]
repair_routed_timing -setup_margin 10 -hold_margin 5 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
