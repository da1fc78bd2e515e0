# stonefish_zsd at 1.25 GHz on the compact outline: the grade top's settings,
# read with the compact slice's views, chains and GDS

COMPACT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SLICE_VIEWS ?= $(abspath $(COMPACT_DIR)/../../build/zsd_slice_1250_compact/views)
SLICE_GDS ?= $(abspath $(COMPACT_DIR)/../../build/zsd_slice_1250_compact/final.gds)
export SLICE_STITCH_REPORT ?= $(abspath $(COMPACT_DIR)/../../build/zsd_slice_1250_compact/logs/asap7/zsd_slice/base/3_1_place_gp_skip_io.log)
include $(COMPACT_DIR)/../stonefish_zsd_1250/config.mk
