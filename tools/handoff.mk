# Hand-off of both levels from their final layouts (make handoff), with the
# top's views written by laypnr

# Final layouts
# The changed slice comes from the ECO stage's folder. The top that holds it is
# built in a folder of its own with the same layout as $(BUILD)/stonefish_zsd.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SLICE ?= $(BUILD)/zsd_slice_eco
HANDOFF_SLICE_RESULTS ?= $(HANDOFF_SLICE)/results/asap7/zsd_slice/eco
HANDOFF_TOP ?= $(BUILD)/stonefish_zsd_eco
HANDOFF_TOP_RESULTS ?= $(HANDOFF_TOP)/results/asap7/stonefish_zsd/eco
HANDOFF_CORNERS := slow typ fast

# The finish stage writes the netlist along with the GDS
$(HANDOFF_SLICE_RESULTS)/6_final.v: $(HANDOFF_SLICE_RESULTS)/6_final.gds
$(HANDOFF_TOP_RESULTS)/6_final.v: $(HANDOFF_TOP_RESULTS)/6_final.gds

# Top views
# The Makefile's own view rules serve the top in $(BUILD)/stonefish_zsd. In any
# other folder they are made here, against the slice's views of the same corner.
ifneq ($(abspath $(HANDOFF_TOP)),$(abspath $(BUILD)/stonefish_zsd))
$(HANDOFF_TOP)/views/stonefish_zsd.sdc: $(SDC_stonefish_zsd)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF_TOP)/views/stonefish_zsd.lef: $(HANDOFF_TOP)/views/stonefish_zsd_slow.lib ;

define handoff_top_view_rule
$(HANDOFF_TOP)/views/stonefish_zsd_$(1).lib: $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_SLICE)/views/zsd_slice_$(1).lib \
  $(HANDOFF_TOP)/views/stonefish_zsd.sdc flow/stonefish_zsd/views.tcl
	@echo "timing view $$@"
	@VIEW_CORNER=$(1) VIEW_LIB_FILES="$(2)" SLICE_VIEW_DIR=$(HANDOFF_SLICE)/views \
	  DESIGN_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	  VIEW_SDC=$(HANDOFF_TOP)/views/stonefish_zsd.sdc VIEW_DIR=$(HANDOFF_TOP)/views DESIGN_NAME=stonefish_zsd \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/stonefish_zsd/views.tcl > $(HANDOFF_TOP)/views/$(1).log 2>&1 \
	  || { tail $(HANDOFF_TOP)/views/$(1).log; exit 1; }
endef

$(eval $(call handoff_top_view_rule,slow,$(SLOW_LIBS)))
$(eval $(call handoff_top_view_rule,typ,$(TYP_LIBS)))
$(eval $(call handoff_top_view_rule,fast,$(FAST_LIBS)))
endif

# Files of a level
# $(1) level, $(2) its layout folder, $(3) its results folder
handoff_files = \
  $(1) gds - $(2)/final.gds \
  $(1) lef - $(2)/views/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1) liberty $(corner) $(2)/views/$(1)_$(corner).lib) \
  $(1) netlist - $(3)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1) spef $(corner) $(3)/6_final.spef) \
  $(1) sdc func $(SDC_$(1)) \
  $(1) sdc shift $(SHIFT_SDC_$(1))

HANDOFF_FILES := $(call handoff_files,zsd_slice,$(HANDOFF_SLICE),$(HANDOFF_SLICE_RESULTS)) \
  $(call handoff_files,stonefish_zsd,$(HANDOFF_TOP),$(HANDOFF_TOP_RESULTS))

# Every fourth word is a file, after its level, view and corner or mode
handoff_sources = $(if $(1),$(word 4,$(1)) $(call handoff_sources,$(wordlist 5,$(words $(1)),$(1))))
handoff_arguments = $(if $(1),--file $(wordlist 1,4,$(1)) $(call handoff_arguments,$(wordlist 5,$(words $(1)),$(1))))

.PHONY: handoff
handoff: $(sort $(call handoff_sources,$(HANDOFF_FILES))) scripts/handoff_manifest.py
	$(PYTHON_EXE) scripts/handoff_manifest.py --out $(HANDOFF_DIR) $(call handoff_arguments,$(HANDOFF_FILES)) \
	  --source-folder zsd_slice $(HANDOFF_SLICE) --source-folder stonefish_zsd $(HANDOFF_TOP) \
	  --holds stonefish_zsd zsd_slice \
	  --note "Each level's SPEF is the one extraction of its finish stage, with the kit's single set of RC rules, so the same file is handed off for every corner." \
	  --note "Liberty corners slow, typ and fast are the kit's SS, TT and FF libraries, each timed in a session of its own, and the top's model reads the slice's model of the same corner." \
	  --note "The timing models leave out path exceptions given with -through or -to, such as the top's clock crossings, so they can be tighter than the block." \
	  --note "The LEF is the abstract written in the slow corner's session." \
	  --note "The netlists leave out physical-only cells (taps, fill and decaps)." \
	  --note "The top's SDC sources /opt/signoff/sdc.tcl for the clock arrival at its ports."
