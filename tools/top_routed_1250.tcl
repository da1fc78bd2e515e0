# Detailed routing hook of the 1.25 GHz top (POST_DETAIL_ROUTE_TCL, set in flow.mk)

set_dont_use $::env(DONT_USE_CELLS)

# Repair of both modes on extracted wires, as in the top's hook, with more setup margin
# The repair's own extraction read wgt_data[47] to u_weight_pipe.row_data[47] at +10.9 ps, the
# finish stage's at +7.7 ps and sign-off at -1.3 ps, so the grade top repairs setup to 20 ps.
source [file join [file dirname [info script]] .. flow stonefish_zsd modes.tcl]
repair_routed_timing -setup_margin 20 -hold_margin 5 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Hold buffers off setup misses, 15 ps of hold kept at the fast corner
source [file join [file dirname [info script]] .. flow stonefish_zsd_1250 hold_trim.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
trim_hold_buffers 15
