# zsd_slice at 1.25 GHz on the compact outline with its memory clocks gated:
# the compact slice's settings, with those of the gating after them

LP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(LP_DIR)/../zsd_slice_1250_compact/config.mk

# Design inputs
export SDC_FILE = $(PROJECT_ROOT)/constraints/zsd_slice_1250_lp_func.sdc
export SLICE_SDC = $(SDC_FILE)

# Placement
# The spare groups stand fixed before detailed placement.
export POST_GLOBAL_PLACE_TCL = $(LP_DIR)/global_place.tcl

# Clock tree
# Each SRAM clock pin is driven by its memory clock gate, which takes the place
# of the compact slice's lead buffer on the ungated tree.
export PRE_CTS_TCL = $(LP_DIR)/tree_prepare.tcl
export POST_CTS_TCL = $(LP_DIR)/tree_repair.tcl
