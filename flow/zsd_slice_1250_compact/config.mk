# zsd_slice at 1.25 GHz on the compact outline: the grade slice's settings,
# with those of the outline after them

COMPACT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(COMPACT_DIR)/../zsd_slice_1250/config.mk

# Floorplan
# The outline is derived from the first synthesis at 60% starting utilization
# and kept: see outline.tcl.
include $(COMPACT_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(COMPACT_DIR)/macros.tcl

# Placement
# Outside the macros, their channels and halos the synthesized cells fill
# about 54% of the room, against 38% in the grade slice.
export PLACE_DENSITY = 0.62
