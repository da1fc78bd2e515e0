# Legalization lengthens nets on the latest paths, by up to 60 ps on the
# staging window's sum behind a full adder, so a setup repair and a second
# legalization follow it. The repair aims at 40 ps of slack, which the clock
# tree's skew will take. The flow's detailed placement step bars no cells, so
# the barred ones are set here first.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement
