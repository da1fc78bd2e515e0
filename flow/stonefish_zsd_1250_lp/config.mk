# stonefish_zsd at 1.25 GHz on the compact outline with the slices' memory
# clocks gated: the compact top's settings, read with the low-power slice's
# views, chains and GDS

LP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SLICE_VIEWS ?= $(abspath $(LP_DIR)/../../build/zsd_slice_1250_lp/views)
SLICE_GDS ?= $(abspath $(LP_DIR)/../../build/zsd_slice_1250_lp/final.gds)
export SLICE_STITCH_REPORT ?= $(abspath $(LP_DIR)/../../build/zsd_slice_1250_lp/logs/asap7/zsd_slice/base/3_1_place_gp_skip_io.log)
include $(LP_DIR)/../stonefish_zsd_1250_compact/config.mk

# The slice input budgets that the tree repair holds
export SLICE_BUDGET_SDC = $(PROJECT_ROOT)/constraints/zsd_slice_1250_lp_func.sdc

# Placement
# The spare groups stand fixed before detailed placement, as in the slice.
export POST_GLOBAL_PLACE_TCL = $(LP_DIR)/spares.tcl

# Slew repair aims 10% under the limit. test_mode reaches the AHB reset
# synchronizer's bypass through one buffer across the spine, and a layout of
# the repaired spine on this outline brought that net to 322.7 ps against the
# 320 ps limit.
export SLEW_MARGIN = 10
