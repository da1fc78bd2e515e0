# stonefish_zsd at 1.25 GHz: the top's settings, with those of this grade after them

GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SLICE_VIEWS ?= $(abspath $(GRADE_DIR)/../../build/zsd_slice_1250/views)
SLICE_GDS ?= $(abspath $(GRADE_DIR)/../../build/zsd_slice_1250/final.gds)
include $(GRADE_DIR)/../stonefish_zsd/config.mk

# A script of this grade where it has one, else the top's
grade_hook = $(or $(wildcard $(GRADE_DIR)/$(1).tcl),$(FLOW_DIR)/$(1).tcl)

# Design inputs
export SDC_FILE = $(PROJECT_ROOT)/constraints/stonefish_zsd_1250_func.sdc
export TOP_SDC = $(SDC_FILE)

# Floorplan
OUTLINE := $(shell tclsh $(call grade_hook,outline) $(SLICE_LEF))
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))
export FOOTPRINT_TCL = $(call grade_hook,floorplan)
export POST_FLOORPLAN_TCL = $(call grade_hook,scan_swap)
export PDN_TCL = $(call grade_hook,pdn)
export POST_PDN_TCL = $(call grade_hook,pins)

# Placement
# The scan stitch reads the slice chains' lengths from the slice's stitch report
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(call grade_hook,first_place)
export POST_GLOBAL_PLACE_TCL = $(call grade_hook,spares)
export SLICE_STITCH_REPORT ?= $(abspath $(GRADE_DIR)/../../build/zsd_slice_1250/logs/asap7/zsd_slice/base/3_1_place_gp_skip_io.log)
export POST_DETAIL_PLACE_TCL = $(call grade_hook,place_repair)

# Clock tree
export PRE_CTS_TCL = $(call grade_hook,tree_prepare)
export POST_CTS_TCL = $(call grade_hook,tree_repair)
