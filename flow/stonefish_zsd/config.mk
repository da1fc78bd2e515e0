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

# Clock tree
# LVT buffers of the BUFx12 class keep the insertion delay, and so its share of the on-chip
# variation, small. The slice clock pins are taken off before the tree and fed from a trunk of
# their own after it, balanced against the insertion delay of the slice's views; see
# tree_repair.tcl.
export PRE_CTS_TCL = $(FLOW_DIR)/tree_prepare.tcl
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 \
                  -sink_clustering_max_diameter 30 -repair_clock_nets $(TREE_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/tree_repair.tcl
export TOP_SDC = $(PROJECT_ROOT)/constraints/stonefish_zsd_func.sdc
export TOP_SHIFT_SDC = $(PROJECT_ROOT)/constraints/stonefish_zsd_shift.sdc
export SLICE_SLOW_LIB SLICE_FAST_LIB

# Timing repair after the tree and at global routing
# The hold margin is kept for the flat timing, where the paths into a slice see its own
# registers instead of its view.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# Finish
# The slice's routed GDS is merged into the top's, so that the decks see the whole die. The fake
# SRAMs inside it have no layout. The supplies' drop is judged at sign-off from the bumps, so the
# flow's own analysis, which would feed the grid from every M9 strap, is left out.
SLICE_GDS ?= $(PROJECT_ROOT)/build/zsd_slice/final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
