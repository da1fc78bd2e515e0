# Metal revision of the 1.25 GHz grade (make metal-zsd_slice_1250, make
# metal-stonefish_zsd_1250), run with gatesyn, laypnr and the stock flow's
# finish stage

# Changed RTL, bench and model
# The grade's own copy with the threshold patches, with the metal patch and
# the metal bench patch, if there is one, applied on top, then the spine's
# reset repair and its bench episodes. The design descriptions of both levels
# are rewritten to name the copies.
METAL_SOURCE := $(BUILD)/zsd_slice_1250_metal/source
METAL_PATCHES := eco/metal_1250.patch $(wildcard eco/metal_1250_tests.patch) eco/spine_reset.patch \
  eco/spine_reset_tests.patch
METAL_DESIGNS := designs/zsd_slice_1250.json designs/stonefish_zsd_1250.json

$(METAL_SOURCE)/applied: $(GRADE_SOURCE)/applied $(METAL_DESIGNS) $(METAL_PATCHES)
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)/designs
	cp -r $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb $(GRADE_SOURCE)/model $(METAL_SOURCE)/
	cp $(METAL_DESIGNS) $(METAL_SOURCE)/designs/
	$(foreach patch,$(METAL_PATCHES),patch -p1 --no-backup-if-mismatch -d $(METAL_SOURCE) < $(patch) &&) true
	@for design in $(notdir $(METAL_DESIGNS)); do \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    copy = lambda path: sys.argv[3] + path[len(sys.argv[2]):] if path.startswith(sys.argv[2]) else path; \
	    design["files"] = [copy(path) for path in design["files"]]; design["model"] = copy(design["model"]); \
	    design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	    $(METAL_SOURCE)/designs/$$design $(GRADE_SOURCE)/ $(METAL_SOURCE)/ $(METAL_SOURCE)/$${design%.json}_metal.json || exit 1; \
	done
	touch $@

# Synthesis of the changed RTL with each grade level's own script and
# settings, the reference of the equivalence check
METAL_LEVELS := zsd_slice_1250_metal stonefish_zsd_1250_metal
DESIGN_zsd_slice_1250_metal := zsd_slice
DESIGN_stonefish_zsd_1250_metal := stonefish_zsd
RTL_zsd_slice_1250_metal := $(addprefix $(METAL_SOURCE)/,$(RTL_zsd_slice))
RTL_stonefish_zsd_1250_metal := $(addprefix $(METAL_SOURCE)/,$(RTL_stonefish_zsd))
$(sort $(RTL_stonefish_zsd_1250_metal)): $(METAL_SOURCE)/applied ;

define metal_level_settings
SDC_$(1)_metal := $(SDC_$(1))
SHIFT_SDC_$(1)_metal := $(SHIFT_SDC_$(1))
KEEP_MODULES_$(1)_metal := $(KEEP_MODULES_$(1))
BLACKBOXES_$(1)_metal := $(BLACKBOXES_$(1))
MACRO_LIBS_$(1)_metal := $(MACRO_LIBS_$(1))
MACRO_LEFS_$(1)_metal := $(MACRO_LEFS_$(1))

$(BUILD)/$(1)_metal/synth.key: $(METAL_SOURCE)/applied FORCE
	@$$(call update_key,sha256sum $$(RTL_$(1)_metal) tools/synth.tcl $(SDC_$(1)) $(MACRO_LIBS_$(1)) $(MACRO_LEFS_$(1)); \
	  echo '$(TOOL_VERSIONS) $(SYNTH_VT) $(KEEP_MODULES_$(1))')
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call metal_level_settings,$(level))))
$(foreach level,$(METAL_LEVELS),$(eval $(call synth_rules,$(level))))

# The base's final database of each grade level, and its GDS. A trial may
# point these at another copy of the base.
METAL_BASE_zsd_slice_1250 ?= $(call results,zsd_slice_1250)
METAL_BASE_stonefish_zsd_1250 ?= $(call results,stonefish_zsd_1250)
METAL_BASE_GDS_zsd_slice_1250 ?= $(BUILD)/zsd_slice_1250/final.gds
METAL_BASE_GDS_stonefish_zsd_1250 ?= $(BUILD)/stonefish_zsd_1250/final.gds

# The metal slice's views and GDS, which the metal top reads in place of the
# base slice's
METAL_SLICE_VIEWS := $(BUILD)/zsd_slice_1250_metal/views
METAL_SLICE_VIEW_FILES := $(addprefix $(METAL_SLICE_VIEWS)/zsd_slice,.lef _slow.lib _fast.lib _typ.lib)
METAL_VIEW_ENV_stonefish_zsd_1250 := SLICE_VIEW_DIR=$(METAL_SLICE_VIEWS)
METAL_FINISH_INPUTS_stonefish_zsd_1250 := $(BUILD)/zsd_slice_1250_metal/final.gds $(METAL_SLICE_VIEW_FILES)
METAL_FINISH_VARS_stonefish_zsd_1250 := SLICE_VIEWS=$(abspath $(METAL_SLICE_VIEWS)) \
  SLICE_GDS=$(abspath $(BUILD)/zsd_slice_1250_metal/final.gds)

metal_build = $(BUILD)/$(1)_metal
metal_results = $(BUILD)/$(1)_metal/results/asap7/$(call design_of,$(1))/metal

# The change on the base's routed database, then the stock flow's finish
# stage (extraction, final report, GDS merge) as variant metal, with the
# base's fill as it is. The top's change goes into a database of its own,
# from which the spine's repair starts (tools/repair.mk).
metal_change_db = $(if $(filter stonefish_zsd_1250,$(1)),$(call metal_build,$(1))/metal_routed.odb,$(call metal_results,$(1))/5_route.odb)

# $(1) grade level
define metal_rules
$(call metal_change_db,$(1)): $(METAL_BASE_$(1))/6_final.odb flow/$(1)/metal.tcl scripts/metal_eco.tcl
	rm -rf $(call metal_results,$(1)) $(call metal_build,$(1))/logs $(call metal_build,$(1))/change
	mkdir -p $(call metal_results,$(1)) $(call metal_build,$(1))/change
	cp $(METAL_BASE_$(1))/6_final.sdc $(call metal_results,$(1))/5_route.sdc
	METAL_START_DB=$(METAL_BASE_$(1))/6_final.odb METAL_DB=$$@.part METAL_REPORTS=$(call metal_build,$(1))/change \
	  $(TIME) $(LAYPNR) -threads $(NUM_CORES) -exit flow/$(1)/metal.tcl \
	  > $(call metal_build,$(1))/metal.log 2>&1 || { tail -30 $(call metal_build,$(1))/metal.log; exit 1; }
	mv $$@.part $$@
	grep -E "^metal: ([0-9]+ spares|spare )" $(call metal_build,$(1))/metal.log

$(call metal_results,$(1))/6_final.gds: $(call metal_results,$(1))/5_route.odb $(METAL_FINISH_INPUTS_$(1))
	rm -f $(call metal_results,$(1))/6_*
	$(TIME) $(call ORFS,$(1)) WORK_HOME=$(abspath $(call metal_build,$(1))) FLOW_VARIANT=metal $(METAL_FINISH_VARS_$(1)) \
	  -o $(abspath $(call metal_results,$(1)))/5_route.odb -o $(abspath $(call metal_results,$(1)))/5_route.sdc do-finish do-gds

$(call metal_results,$(1))/6_final.odb $(call metal_results,$(1))/6_final.def $(call metal_results,$(1))/6_final.spef: \
  $(call metal_results,$(1))/6_final.gds ;

$(call metal_build,$(1))/final.def: $(call metal_results,$(1))/6_final.def
	cp $$< $$@

# Written again without time stamps, as every level's final GDS
$(call metal_build,$(1))/final.gds: $(call metal_results,$(1))/6_final.gds
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' $$< $$@

# Routed timing of each mode at each corner
$(call metal_build,$(1))/final_report.txt: $(call metal_results,$(1))/6_final.gds
	rm -f $$@ $$@.part
	@for corner in slow fast; do for mode in func shift; do \
	  echo "report of $(call metal_results,$(1))/6_final.odb, $$$$mode mode, $$$$corner corner"; \
	  if [ $$$$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  if [ $$$$mode = func ]; then sdc=$(SDC_$(1)); else sdc=$(SHIFT_SDC_$(1)); fi; \
	  $(METAL_VIEW_ENV_$(1)) LIB_FILES="$$$$libs" REPORT_SDC=$$$$sdc REPORT_MODE=$$$$mode REPORT_CORNER=$$$$corner \
	  DESIGN_DB=$(call metal_results,$(1))/6_final.odb DESIGN_SPEF=$(call metal_results,$(1))/6_final.spef \
	  $(LAYPNR) -threads $(NUM_CORES) -exit $(call hook,$(1),final_report) > $$@.tmp 2>&1 || { tail $$@.tmp; exit 1; }; \
	  grep -v "^read " $$@.tmp >> $$@.part; \
	done; done
	rm $$@.tmp
	mv $$@.part $$@
	grep -E "^(mode|worst slack|tns|cells)" $$@

# Metal and via layers that differ from the base's GDS: the masks that the
# revision orders
$(call metal_build,$(1))/masks.txt: $(METAL_BASE_GDS_$(1)) $(call metal_build,$(1))/final.gds scripts/mask_layers.py
	$(PYTHON_EXE) scripts/mask_layers.py $(METAL_BASE_GDS_$(1)) $(call metal_build,$(1))/final.gds > $$@.part
	mv $$@.part $$@
	cat $$@

# The base's DEF is the start of the sign-off configuration's frozen check
.PHONY: metal-$(1)
metal-$(1): $(BUILD)/$(1)/final.def $(call metal_build,$(1))/final.def $(call metal_build,$(1))/final.gds $(call metal_build,$(1))/synth.v \
  $(call metal_build,$(1))/final_report.txt $(call metal_build,$(1))/masks.txt
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call metal_rules,$(level))))

# The metal slice's views for the top, one corner a session, from constraints
# without port drivers
$(METAL_SLICE_VIEWS)/zsd_slice.lef: $(METAL_SLICE_VIEWS)/zsd_slice_slow.lib ;

define metal_view_rule
$(METAL_SLICE_VIEWS)/zsd_slice_$(1).lib: $(call metal_results,zsd_slice_1250)/6_final.gds
	mkdir -p $(METAL_SLICE_VIEWS)
	grep -v set_driving_cell $(SDC_zsd_slice_1250) > $(METAL_SLICE_VIEWS)/zsd_slice.sdc
	@echo "timing view $$@"
	@VIEW_CORNER=$(1) VIEW_LIB_FILES="$(2)" DESIGN_DB=$(call metal_results,zsd_slice_1250)/6_final.odb \
	  VIEW_SPEF=$(call metal_results,zsd_slice_1250)/6_final.spef VIEW_SDC=$(METAL_SLICE_VIEWS)/zsd_slice.sdc \
	  VIEW_DIR=$(METAL_SLICE_VIEWS) DESIGN_NAME=zsd_slice \
	  $(LAYPNR) -threads $(NUM_CORES) -exit $(call hook,zsd_slice_1250,views) > $(METAL_SLICE_VIEWS)/$(1).log 2>&1 \
	  || { tail $(METAL_SLICE_VIEWS)/$(1).log; exit 1; }
endef
$(eval $(call metal_view_rule,slow,$(SLOW_LIBS)))
$(eval $(call metal_view_rule,fast,$(FAST_LIBS)))
$(eval $(call metal_view_rule,typ,$(TYP_LIBS)))

metal-zsd_slice_1250: $(METAL_SLICE_VIEW_FILES)

# The metal top's views for the hand-off, one corner a session, against the
# metal slice's views of the same corner
METAL_TOP_VIEWS := $(BUILD)/stonefish_zsd_1250_metal/views
METAL_TOP_VIEW_FILES := $(addprefix $(METAL_TOP_VIEWS)/stonefish_zsd,.lef _slow.lib _fast.lib _typ.lib)

$(METAL_TOP_VIEWS)/stonefish_zsd.lef: $(METAL_TOP_VIEWS)/stonefish_zsd_slow.lib ;

define metal_top_view_rule
$(METAL_TOP_VIEWS)/stonefish_zsd_$(1).lib: $(call metal_results,stonefish_zsd_1250)/6_final.gds $(METAL_SLICE_VIEWS)/zsd_slice_$(1).lib
	mkdir -p $(METAL_TOP_VIEWS)
	grep -v set_driving_cell $(SDC_stonefish_zsd_1250) > $(METAL_TOP_VIEWS)/stonefish_zsd.sdc
	@echo "timing view $$@"
	@VIEW_CORNER=$(1) VIEW_LIB_FILES="$(2)" SLICE_VIEW_DIR=$(METAL_SLICE_VIEWS) \
	  DESIGN_DB=$(call metal_results,stonefish_zsd_1250)/6_final.odb VIEW_SPEF=$(call metal_results,stonefish_zsd_1250)/6_final.spef \
	  VIEW_SDC=$(METAL_TOP_VIEWS)/stonefish_zsd.sdc VIEW_DIR=$(METAL_TOP_VIEWS) DESIGN_NAME=stonefish_zsd \
	  $(LAYPNR) -threads $(NUM_CORES) -exit $(call hook,stonefish_zsd_1250,views) > $(METAL_TOP_VIEWS)/$(1).log 2>&1 \
	  || { tail $(METAL_TOP_VIEWS)/$(1).log; exit 1; }
endef
$(eval $(call metal_top_view_rule,slow,$(SLOW_LIBS)))
$(eval $(call metal_top_view_rule,fast,$(FAST_LIBS)))
$(eval $(call metal_top_view_rule,typ,$(TYP_LIBS)))

.PHONY: views-stonefish_zsd_1250_metal
views-stonefish_zsd_1250_metal: $(METAL_TOP_VIEW_FILES)

# The metal top also writes its views, which the hand-off of the grade takes
metal-stonefish_zsd_1250: $(METAL_TOP_VIEW_FILES)
