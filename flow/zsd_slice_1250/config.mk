# zsd_slice at 1.25 GHz: the slice's settings, with those of this grade after them

GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(GRADE_DIR)/../zsd_slice/config.mk

# A script of this grade where it has one, else the slice's
grade_hook = $(or $(wildcard $(GRADE_DIR)/$(1).tcl),$(FLOW_DIR)/$(1).tcl)

# Design inputs
export SDC_FILE = $(PROJECT_ROOT)/constraints/zsd_slice_1250_func.sdc
export SLICE_SDC = $(SDC_FILE)

# Floorplan
export FOOTPRINT_TCL = $(call grade_hook,pins)
export POST_FLOORPLAN_TCL = $(call grade_hook,scan_swap)
export MACRO_PLACEMENT_TCL = $(call grade_hook,macros)
export POST_TAPCELL_TCL = $(call grade_hook,taps)
export PDN_TCL = $(call grade_hook,pdn)

# Placement
# The threshold is in the RTL, so no room is kept for a later change. The
# spare groups go in after global placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(call grade_hook,first_place)
export POST_GLOBAL_PLACE_TCL = $(call grade_hook,spares)
export POST_DETAIL_PLACE_TCL = $(call grade_hook,place_repair)

# Clock tree
export PRE_CTS_TCL = $(call grade_hook,tree_prepare)
export POST_CTS_TCL = $(call grade_hook,tree_repair)

# Timing repair after the tree and at global routing
# Hold on the port paths reads 4 to 5 ps worse at sign-off than on the flow's
# extraction, so the grade repairs hold to 16 ps to keep about 12 ps there.
export HOLD_SLACK_MARGIN = 16
