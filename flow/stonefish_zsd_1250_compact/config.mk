# stonefish_zsd at 1.25 GHz on the compact outline: the grade top's settings,
# read with the compact slice's views, chains and GDS

COMPACT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SLICE_VIEWS ?= $(abspath $(COMPACT_DIR)/../../build/zsd_slice_1250_compact/views)
SLICE_GDS ?= $(abspath $(COMPACT_DIR)/../../build/zsd_slice_1250_compact/final.gds)
export SLICE_STITCH_REPORT ?= $(abspath $(COMPACT_DIR)/../../build/zsd_slice_1250_compact/logs/asap7/zsd_slice/base/3_1_place_gp_skip_io.log)
include $(COMPACT_DIR)/../stonefish_zsd_1250/config.mk

# The slice input budgets that the tree repair holds
export SLICE_BUDGET_SDC = $(PROJECT_ROOT)/constraints/zsd_slice_1250_compact_func.sdc

# Timing repair
# No repair at global routing. On global-route estimates it put 3,634 hold
# buffers into the first compact tops (1,991 endpoints, -44.9 ps), which the
# extracted routes did not need: one output path of u_slice_0 kept 107 ps of
# hold behind five of them and missed its slice budget. The routed repair
# fixes setup and hold on extracted wires instead, which took a trial from
# -37.0 / -12.0 ps to +33.3 / +12.8 ps with 562 hold buffers.
export SKIP_INCREMENTAL_REPAIR = 1

# Placement
export POST_GLOBAL_PLACE_TCL = $(COMPACT_DIR)/spares.tcl
