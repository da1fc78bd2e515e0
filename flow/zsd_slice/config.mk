# zsd_slice partition: settings of the layout flow, by stage

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = zsd_slice
export PLATFORM = asap7

# Design inputs
export SDC_FILE = $(PROJECT_ROOT)/constraints/zsd_slice_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Corners and threshold flavours
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan
export DIE_AREA = 0 0 197.802 99.9
export CORE_AREA = 0 0.54 197.802 99.36
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Macros, taps and power grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/eco_release.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Clock tree
# LVT buffers of the BUFx12 class keep the insertion delay, and so its share
# of the on-chip variation, small. The SRAM clock pins are taken off before
# the tree and hung on it after, ahead of the registers where their inputs
# need it for hold; see tree_repair.tcl.
export PRE_CTS_TCL = $(FLOW_DIR)/tree_prepare.tcl
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 \
                  -sink_clustering_max_diameter 30 -repair_clock_nets $(TREE_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/tree_repair.tcl
export SLICE_SDC = $(PROJECT_ROOT)/constraints/zsd_slice_func.sdc

# Timing repair after the tree and at global routing
# The hold margin leaves about 6 ps at sign-off for the flat timing with the
# top, where hold inside a block reads 4 to 6 ps worse.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 12

# Finish
# The fake SRAMs have no layout, so the GDS merge may leave them empty
export GDS_ALLOW_EMPTY = fake.*
