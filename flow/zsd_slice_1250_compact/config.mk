# zsd_slice at 1.25 GHz on the compact outline: the grade slice's settings,
# with those of the outline after them

COMPACT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(COMPACT_DIR)/../zsd_slice_1250/config.mk

# Design inputs
# The grade's constraints with the scan_out hold that the compact top needs
export SDC_FILE = $(PROJECT_ROOT)/constraints/zsd_slice_1250_compact_func.sdc
export SLICE_SDC = $(SDC_FILE)

# Floorplan
# The outline is derived from the first synthesis at 60% starting utilization
# and kept: see outline.tcl.
include $(COMPACT_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(COMPACT_DIR)/macros.tcl

# Placement
# Outside the macros, their channels and halos the synthesized cells fill
# about 54% of the room, against 38% in the grade slice. After global
# placement the input port buffers go to their pins and the spare groups go
# in, on a grid of their own.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMPACT_DIR)/global_place.tcl
