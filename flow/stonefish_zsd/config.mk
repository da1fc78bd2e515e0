# stonefish_zsd top level: settings of the layout flow, by stage

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = stonefish_zsd
export PLATFORM = asap7

# Design inputs
# The slices are macros, read from the placed slice's abstract and timing views.
export SDC_FILE = $(PROJECT_ROOT)/constraints/stonefish_zsd_func.sdc
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/zsd_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/zsd_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/zsd_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/zsd_slice_fast.lib
export ADDITIONAL_LEFS = $(SLICE_LEF)

# Corners and threshold flavours
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB)

# Floorplan
# The outline follows from the slice's size: see outline.tcl.
OUTLINE := $(shell tclsh $(FLOW_DIR)/outline.tcl $(SLICE_LEF))
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Taps, power grid and pins
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
