# Setup repair after legalization
# The deal buffers' read selects fan out to 128 multiplexers each, whose link registers stand at
# the slice pins, and legalization leaves those paths up to 80 ps short. A setup repair and a
# second legalization follow it. The flow's detailed placement step sets no barred cells, so this
# hook sets them before the repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement
