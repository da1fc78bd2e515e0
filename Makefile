# Stonefish-ZSD: synthesis and layout of the slice and the top level

NUM_CORES ?= 4
BUILD := build
SEED ?= 1
TIME := env time -f 'elapsed %e s, peak memory %M kB'
LEVELS := zsd_slice stonefish_zsd

# Speed grade 1.25 GHz
# The same modules built again from RTL at 800 ps, each level in a folder of
# its own. The slice is the changed one of eco/, and its settings start from
# those of the 1.125 GHz level named as its base.
GRADE_LEVELS := zsd_slice_1250 stonefish_zsd_1250
DESIGN_zsd_slice_1250 := zsd_slice
DESIGN_stonefish_zsd_1250 := stonefish_zsd
BASE_zsd_slice_1250 := zsd_slice
BASE_stonefish_zsd_1250 := stonefish_zsd
design_of = $(or $(DESIGN_$(1)),$(1))

# Compact outline of the 1.25 GHz grade
# The metal revision's design, synthesized again from its RTL and laid out on
# a smaller outline in folders of its own. Its settings start from those of
# the grade level named as its base.
COMPACT_LEVELS := zsd_slice_1250_compact stonefish_zsd_1250_compact
DESIGN_zsd_slice_1250_compact := zsd_slice
DESIGN_stonefish_zsd_1250_compact := stonefish_zsd
BASE_zsd_slice_1250_compact := zsd_slice_1250
BASE_stonefish_zsd_1250_compact := stonefish_zsd_1250

# Power recovery of the 1.25 GHz grade
# The compact outline's design with a clock gate on each SRAM clock pin
# (eco/lp_1250.patch), laid out on the compact outline in folders of its own.
# Its settings start from those of the compact level named as its base.
LP_LEVELS := zsd_slice_1250_lp stonefish_zsd_1250_lp
DESIGN_zsd_slice_1250_lp := zsd_slice
DESIGN_stonefish_zsd_1250_lp := stonefish_zsd
BASE_zsd_slice_1250_lp := zsd_slice_1250_compact
BASE_stonefish_zsd_1250_lp := stonefish_zsd_1250_compact

ALL_LEVELS := $(LEVELS) $(GRADE_LEVELS) $(COMPACT_LEVELS) $(LP_LEVELS)
LAYOUT_LEVELS := $(filter $(ALL_LEVELS),$(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk)))

# A level's script, its own or else the nearest of its base levels'
hook = $(or $(wildcard flow/$(1)/$(2).tcl),$(if $(BASE_$(1)),$(call hook,$(BASE_$(1)),$(2)),flow/$(1)/$(2).tcl))
synth_netlist = $(BUILD)/$(1)/synth/$(call design_of,$(1)).v
# A level is laid out from its own synthesis, or from that of the level named
# by LAYOUT_SYNTH_<level>, and its final layout, reports, pictures and views
# are those of its flow's routed database, or of the results folder named by
# FINAL_RESULTS_<level> where an ECO stage writes the final one
layout_synth = $(or $(LAYOUT_SYNTH_$(1)),$(1))
layout_netlist = $(call synth_netlist,$(call layout_synth,$(1)))
final_results = $(or $(FINAL_RESULTS_$(1)),$(call results,$(1)))

# The compact top is laid out from the synthesis of the metal revision's RTL
# without the spine's reset repair, which builds release 1.6's compact top
# again, and takes the repair as an ECO on that routed database
# (tools/repair.mk). Its own synthesis, of the repaired RTL, and its final
# layout, reports, pictures and views are those of the repaired top.
LAYOUT_SYNTH_stonefish_zsd_1250_compact := stonefish_zsd_1250_compact_start
DESIGN_stonefish_zsd_1250_compact_start := stonefish_zsd
COMPACT_REPAIR_BUILD := $(BUILD)/stonefish_zsd_1250_compact/eco
FINAL_RESULTS_stonefish_zsd_1250_compact = $(COMPACT_REPAIR_BUILD)/results/asap7/stonefish_zsd/repair
FINAL_KEYS_stonefish_zsd_1250_compact = $(COMPACT_REPAIR_BUILD)/repair.key
view_file = $(BUILD)/$(1)/views/$(call design_of,$(1))

.DELETE_ON_ERROR:
.SECONDARY:

# Sources and constraints of each level
# Each level's sources, as its design description lists them
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_zsd_slice := $(call design_files,designs/zsd_slice.json)
RTL_stonefish_zsd := $(call design_files,design.json)
RTL := $(sort $(RTL_stonefish_zsd))
GRADE_SOURCE := $(BUILD)/zsd_slice_eco/source
RTL_zsd_slice_1250 := $(addprefix $(GRADE_SOURCE)/,$(RTL_zsd_slice))
RTL_stonefish_zsd_1250 := $(addprefix $(GRADE_SOURCE)/,$(RTL_stonefish_zsd))
REFERENCE_RTL_zsd_slice_1250 := $(sort $(RTL_stonefish_zsd_1250))
REFERENCE_RTL_stonefish_zsd_1250 := $(sort $(RTL_stonefish_zsd_1250))
COMPACT_SOURCE := $(BUILD)/zsd_slice_1250_metal/source
RTL_zsd_slice_1250_compact := $(addprefix $(COMPACT_SOURCE)/,$(RTL_zsd_slice))
RTL_stonefish_zsd_1250_compact := $(addprefix $(COMPACT_SOURCE)/,$(RTL_stonefish_zsd))
REFERENCE_RTL_zsd_slice_1250_compact := $(sort $(RTL_stonefish_zsd_1250_compact))
REFERENCE_RTL_stonefish_zsd_1250_compact := $(sort $(RTL_stonefish_zsd_1250_compact))
LP_SOURCE := $(BUILD)/zsd_slice_1250_lp/source
LP_FILES := rtl/zsd_memory_clock_gate.sv
RTL_zsd_slice_1250_lp := $(addprefix $(LP_SOURCE)/,$(RTL_zsd_slice) $(LP_FILES))
RTL_stonefish_zsd_1250_lp := $(addprefix $(LP_SOURCE)/,$(RTL_stonefish_zsd) $(LP_FILES))
REFERENCE_RTL_zsd_slice_1250_lp := $(sort $(RTL_stonefish_zsd_1250_lp))
REFERENCE_RTL_stonefish_zsd_1250_lp := $(sort $(RTL_stonefish_zsd_1250_lp))
SOURCE_STAMP_zsd_slice_1250 := $(GRADE_SOURCE)/applied
SOURCE_STAMP_stonefish_zsd_1250 := $(GRADE_SOURCE)/applied
SOURCE_STAMP_zsd_slice_1250_compact := $(COMPACT_SOURCE)/applied
SOURCE_STAMP_stonefish_zsd_1250_compact := $(COMPACT_SOURCE)/applied
SOURCE_STAMP_zsd_slice_1250_lp := $(LP_SOURCE)/applied
SOURCE_STAMP_stonefish_zsd_1250_lp := $(LP_SOURCE)/applied
KEEP_MODULES_stonefish_zsd := zsd_reset_sync
KEEP_MODULES_stonefish_zsd_1250 := zsd_reset_sync
KEEP_MODULES_stonefish_zsd_1250_compact := zsd_reset_sync
KEEP_MODULES_stonefish_zsd_1250_lp := zsd_reset_sync
SDC_zsd_slice := constraints/zsd_slice_func.sdc
SHIFT_SDC_zsd_slice := constraints/zsd_slice_shift.sdc
SDC_stonefish_zsd := constraints/stonefish_zsd_func.sdc
SHIFT_SDC_stonefish_zsd := constraints/stonefish_zsd_shift.sdc
SDC_zsd_slice_1250 := constraints/zsd_slice_1250_func.sdc
SHIFT_SDC_zsd_slice_1250 := constraints/zsd_slice_shift.sdc
SDC_stonefish_zsd_1250 := constraints/stonefish_zsd_1250_func.sdc
SHIFT_SDC_stonefish_zsd_1250 := constraints/stonefish_zsd_shift.sdc
SDC_zsd_slice_1250_compact := constraints/zsd_slice_1250_compact_func.sdc
SHIFT_SDC_zsd_slice_1250_compact := $(SHIFT_SDC_zsd_slice_1250)
SDC_stonefish_zsd_1250_compact := $(SDC_stonefish_zsd_1250)
SHIFT_SDC_stonefish_zsd_1250_compact := $(SHIFT_SDC_stonefish_zsd_1250)
SDC_zsd_slice_1250_lp := constraints/zsd_slice_1250_lp_func.sdc
SHIFT_SDC_zsd_slice_1250_lp := $(SHIFT_SDC_zsd_slice_1250)
SDC_stonefish_zsd_1250_lp := $(SDC_stonefish_zsd_1250)
SHIFT_SDC_stonefish_zsd_1250_lp := $(SHIFT_SDC_stonefish_zsd_1250)
KIT_MACROS := $(FLOW_HOME)/platforms/asap7
MACRO_LIBS_zsd_slice := $(KIT_MACROS)/lib/NLDM/fakeram_256x64.lib $(KIT_MACROS)/lib/NLDM/fakeregfile_128x64.lib
MACRO_LEFS_zsd_slice := $(KIT_MACROS)/lef/fakeram_256x64.lef $(KIT_MACROS)/lef/fakeregfile_128x64.lef
BLACKBOXES_stonefish_zsd := zsd_slice
MACRO_LIBS_stonefish_zsd := $(BUILD)/zsd_slice/views/zsd_slice_slow.lib
MACRO_LEFS_stonefish_zsd := $(BUILD)/zsd_slice/views/zsd_slice.lef
LAYOUT_VIEWS_zsd_slice := $(MACRO_LIBS_zsd_slice) $(MACRO_LEFS_zsd_slice)
LAYOUT_VIEWS_stonefish_zsd := $(addprefix $(BUILD)/zsd_slice/views/zsd_slice,.lef _slow.lib _fast.lib)
MACRO_LIBS_zsd_slice_1250 := $(MACRO_LIBS_zsd_slice)
MACRO_LEFS_zsd_slice_1250 := $(MACRO_LEFS_zsd_slice)
BLACKBOXES_stonefish_zsd_1250 := zsd_slice
GRADE_SLICE_VIEWS ?= $(BUILD)/zsd_slice_1250/views
MACRO_LIBS_stonefish_zsd_1250 := $(GRADE_SLICE_VIEWS)/zsd_slice_slow.lib
MACRO_LEFS_stonefish_zsd_1250 := $(GRADE_SLICE_VIEWS)/zsd_slice.lef
LAYOUT_VIEWS_zsd_slice_1250 := $(LAYOUT_VIEWS_zsd_slice)
LAYOUT_VIEWS_stonefish_zsd_1250 := $(addprefix $(GRADE_SLICE_VIEWS)/zsd_slice,.lef _slow.lib _fast.lib)
MACRO_LIBS_zsd_slice_1250_compact := $(MACRO_LIBS_zsd_slice)
MACRO_LEFS_zsd_slice_1250_compact := $(MACRO_LEFS_zsd_slice)
BLACKBOXES_stonefish_zsd_1250_compact := zsd_slice
COMPACT_SLICE_VIEWS ?= $(BUILD)/zsd_slice_1250_compact/views
MACRO_LIBS_stonefish_zsd_1250_compact := $(COMPACT_SLICE_VIEWS)/zsd_slice_slow.lib
MACRO_LEFS_stonefish_zsd_1250_compact := $(COMPACT_SLICE_VIEWS)/zsd_slice.lef
LAYOUT_VIEWS_zsd_slice_1250_compact := $(LAYOUT_VIEWS_zsd_slice)
LAYOUT_VIEWS_stonefish_zsd_1250_compact := $(addprefix $(COMPACT_SLICE_VIEWS)/zsd_slice,.lef _slow.lib _fast.lib)
MACRO_LIBS_zsd_slice_1250_lp := $(MACRO_LIBS_zsd_slice)
MACRO_LEFS_zsd_slice_1250_lp := $(MACRO_LEFS_zsd_slice)
BLACKBOXES_stonefish_zsd_1250_lp := zsd_slice
LP_SLICE_VIEWS ?= $(BUILD)/zsd_slice_1250_lp/views
MACRO_LIBS_stonefish_zsd_1250_lp := $(LP_SLICE_VIEWS)/zsd_slice_slow.lib
MACRO_LEFS_stonefish_zsd_1250_lp := $(LP_SLICE_VIEWS)/zsd_slice.lef
LAYOUT_VIEWS_zsd_slice_1250_lp := $(LAYOUT_VIEWS_zsd_slice)
LAYOUT_VIEWS_stonefish_zsd_1250_lp := $(addprefix $(LP_SLICE_VIEWS)/zsd_slice,.lef _slow.lib _fast.lib)

# The grade top's scripts read the grade slice's views, where the top's read
# build/zsd_slice/views when nothing is set
SLICE_VIEW_DIR_stonefish_zsd_1250 = $(GRADE_SLICE_VIEWS)
SLICE_VIEW_DIR_stonefish_zsd_1250_compact = $(COMPACT_SLICE_VIEWS)
SLICE_VIEW_DIR_stonefish_zsd_1250_lp = $(LP_SLICE_VIEWS)
slice_view_env = $(if $(SLICE_VIEW_DIR_$(1)),SLICE_VIEW_DIR=$(SLICE_VIEW_DIR_$(1)) \
  SLICE_SLOW_LIB=$(SLICE_VIEW_DIR_$(1))/zsd_slice_slow.lib SLICE_LEF=$(SLICE_VIEW_DIR_$(1))/zsd_slice.lef)

# Hooks read by each layout stage
FLOORPLAN_HOOKS_zsd_slice := pins macros taps pdn scan_swap
GLOBAL_PLACE_HOOKS_zsd_slice := first_place scan_stitch eco_room eco_release
PLACE_HOOKS_zsd_slice := place_repair
TREE_HOOKS_zsd_slice := tree_prepare tree_repair
FLOORPLAN_HOOKS_stonefish_zsd := outline floorplan scan_swap pdn pins
GLOBAL_PLACE_HOOKS_stonefish_zsd := first_place scan_stitch
PLACE_HOOKS_stonefish_zsd := place_repair
TREE_HOOKS_stonefish_zsd := tree_prepare modes tree_repair
FLOORPLAN_HOOKS_zsd_slice_1250 := $(FLOORPLAN_HOOKS_zsd_slice)
GLOBAL_PLACE_HOOKS_zsd_slice_1250 := first_place scan_stitch spares
GLOBAL_PLACE_SCRIPTS_zsd_slice_1250 := flow/zsd_slice_1250/spare_groups.tcl
PLACE_HOOKS_zsd_slice_1250 := $(PLACE_HOOKS_zsd_slice)
TREE_HOOKS_zsd_slice_1250 := $(TREE_HOOKS_zsd_slice)
FLOORPLAN_HOOKS_stonefish_zsd_1250 := $(FLOORPLAN_HOOKS_stonefish_zsd)
GLOBAL_PLACE_HOOKS_stonefish_zsd_1250 := $(GLOBAL_PLACE_HOOKS_stonefish_zsd) spares
GLOBAL_PLACE_SCRIPTS_stonefish_zsd_1250 := flow/stonefish_zsd_1250/slice_chains.tcl flow/zsd_slice_1250/spare_groups.tcl
PLACE_HOOKS_stonefish_zsd_1250 := $(PLACE_HOOKS_stonefish_zsd)
TREE_HOOKS_stonefish_zsd_1250 := $(TREE_HOOKS_stonefish_zsd) slice_limits
$(foreach stage,FLOORPLAN GLOBAL_PLACE PLACE TREE,$(foreach level,$(COMPACT_LEVELS),\
  $(eval $(stage)_HOOKS_$(level) := $($(stage)_HOOKS_$(BASE_$(level))))))
GLOBAL_PLACE_SCRIPTS_zsd_slice_1250_compact := $(GLOBAL_PLACE_SCRIPTS_zsd_slice_1250) \
  $(addprefix flow/zsd_slice_1250_compact/,global_place.tcl port_buffers.tcl)
GLOBAL_PLACE_SCRIPTS_stonefish_zsd_1250_compact := $(GLOBAL_PLACE_SCRIPTS_stonefish_zsd_1250) flow/stonefish_zsd_1250/spares.tcl
$(foreach stage,FLOORPLAN GLOBAL_PLACE PLACE TREE,$(foreach level,$(LP_LEVELS),\
  $(eval $(stage)_HOOKS_$(level) := $($(stage)_HOOKS_$(BASE_$(level))))))
GLOBAL_PLACE_SCRIPTS_zsd_slice_1250_lp := $(GLOBAL_PLACE_SCRIPTS_zsd_slice_1250_compact) \
  flow/zsd_slice_1250_compact/spares.tcl $(addprefix flow/zsd_slice_1250_lp/,global_place.tcl fixed_spares.tcl)
GLOBAL_PLACE_SCRIPTS_stonefish_zsd_1250_lp := $(GLOBAL_PLACE_SCRIPTS_stonefish_zsd_1250_compact) \
  flow/stonefish_zsd_1250_compact/spares.tcl flow/zsd_slice_1250_lp/fixed_spares.tcl

# Spare cells
# The grade's levels get spare groups after global placement. The rule's
# figures and each level's named logic serve the spare check of both routed
# levels and CI's check of the placed grade slice. The halo is the level's
# own MACRO_ROWS_HALO_X.
SPARE_ENV := SPARE_REACH=25 SPARE_BESIDE=10 SPARE_CHANNEL=10
spare_halo = $(shell sed -n 's/^export MACRO_ROWS_HALO_X = *//p' flow/$(1)/config.mk)
SPARE_NAMED_zsd_slice := u_config.* u_steal_arbiter.*
SPARE_NAMED_stonefish_zsd := u_ahb_regs.* u_core_status.cfg_*
CI_CHECK_ENV_zsd_slice_1250 = $(SPARE_ENV) SPARE_HALO=$(call spare_halo,zsd_slice) \
  SPARE_NAMED="$(SPARE_NAMED_zsd_slice)" SPARE_CHECK=scripts/spare_check.tcl
CI_CHECK_SCRIPTS_zsd_slice_1250 := scripts/spare_check.tcl
CI_CHECK_ENV_zsd_slice_1250_compact = $(CI_CHECK_ENV_zsd_slice_1250)
CI_CHECK_SCRIPTS_zsd_slice_1250_compact := $(CI_CHECK_SCRIPTS_zsd_slice_1250)
CI_CHECK_ENV_zsd_slice_1250_lp = $(CI_CHECK_ENV_zsd_slice_1250)
CI_CHECK_SCRIPTS_zsd_slice_1250_lp := $(CI_CHECK_SCRIPTS_zsd_slice_1250)

# The grade top's scan stitch reads the slice chains' lengths from the grade
# slice's stitch report, so the top is stitched again when they change
GLOBAL_PLACE_READS_stonefish_zsd_1250 := $(BUILD)/zsd_slice_1250/logs/asap7/zsd_slice/base/3_1_place_gp_skip_io.log
GLOBAL_PLACE_READS_stonefish_zsd_1250_compact := $(BUILD)/zsd_slice_1250_compact/logs/asap7/zsd_slice/base/3_1_place_gp_skip_io.log
GLOBAL_PLACE_READS_stonefish_zsd_1250_lp := $(BUILD)/zsd_slice_1250_lp/logs/asap7/zsd_slice/base/3_1_place_gp_skip_io.log
# The top's GDS is merged with the slice's, and made again when that changes
FINISH_INPUTS_stonefish_zsd := $(BUILD)/zsd_slice/final.gds
FINISH_INPUTS_stonefish_zsd_1250 := $(BUILD)/zsd_slice_1250/final.gds
FINISH_INPUTS_stonefish_zsd_1250_compact := $(BUILD)/zsd_slice_1250_compact/final.gds
FINISH_INPUTS_stonefish_zsd_1250_lp := $(BUILD)/zsd_slice_1250_lp/final.gds
hooks = $(foreach name,$(2),$(call hook,$(1),$(name)))

include tools/flow.mk

# Power recovery RTL
# The metal revision's copy with eco/lp_1250.patch applied on top, and the
# design descriptions of both levels rewritten to name the copies and the
# memory clock gate's file
LP_PATCH := eco/lp_1250.patch
$(LP_SOURCE)/applied: $(COMPACT_SOURCE)/applied $(LP_PATCH)
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r $(COMPACT_SOURCE)/rtl $(COMPACT_SOURCE)/tb $(COMPACT_SOURCE)/model $(LP_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(LP_SOURCE) < $(LP_PATCH)
	@for level in zsd_slice_1250 stonefish_zsd_1250; do \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    copy = lambda path: sys.argv[3] + path[len(sys.argv[2]):] if path.startswith(sys.argv[2]) else path; \
	    design["files"] = [copy(path) for path in design["files"]] + [sys.argv[3] + sys.argv[5]]; \
	    design["model"] = copy(design["model"]); \
	    design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	    $(COMPACT_SOURCE)/$${level}_metal.json $(COMPACT_SOURCE)/ $(LP_SOURCE)/ $(LP_SOURCE)/$${level}_lp.json $(LP_FILES) || exit 1; \
	done
	touch $@
$(sort $(RTL_stonefish_zsd_1250_lp)): $(LP_SOURCE)/applied ;

# Content keys
# A stage is redone when the hash of its inputs changes, whatever the files'
# dates; each key also holds the key of the stage before it.
.PHONY: FORCE
update_key = mkdir -p $(dir $@); { $(1); } | sha256sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define key_rules
$(BUILD)/$(1)/synth.key: $(SOURCE_STAMP_$(1)) FORCE
	@$$(call update_key,sha256sum $(RTL_$(1)) tools/synth.tcl $(SDC_$(1)) $(MACRO_LIBS_$(1)) $(MACRO_LEFS_$(1)); echo '$(TOOL_VERSIONS) $(SYNTH_VT) $(KEEP_MODULES_$(1))')

$(BUILD)/$(1)/floorplan.key: $(call layout_netlist,$(1)) FORCE
	@$$(call update_key,sha256sum $(call layout_netlist,$(1)) $(SDC_$(1)) $(LAYOUT_VIEWS_$(1)) flow/$(1)/config.mk $(call hooks,$(1),$(FLOORPLAN_HOOKS_$(1))) $(FLOORPLAN_TOOL_HOOK_$(1)); echo '$(DONT_USE)')

$(BUILD)/$(1)/global_place.key: $(call results,$(1))/2_floorplan.odb FORCE
	@$$(call update_key,cat $(BUILD)/$(1)/floorplan.key; sha256sum flow/$(1)/config.mk $(call hooks,$(1),$(GLOBAL_PLACE_HOOKS_$(1))) $(GLOBAL_PLACE_SCRIPTS_$(1))$(if $(GLOBAL_PLACE_READS_$(1)),; grep -h FLW-0903 $(GLOBAL_PLACE_READS_$(1))))

$(BUILD)/$(1)/place.key: $(call results,$(1))/3_3_place_gp.odb FORCE
	@$$(call update_key,cat $(BUILD)/$(1)/global_place.key; sha256sum flow/$(1)/config.mk $(call hooks,$(1),$(PLACE_HOOKS_$(1))))

$(BUILD)/$(1)/tree.key: $(call results,$(1))/3_place.odb FORCE
	@$$(call update_key,cat $(BUILD)/$(1)/place.key; sha256sum $(SDC_$(1)) $(call hooks,$(1),$(TREE_HOOKS_$(1))); echo '$(TREE_OPTIONS_$(1))')

# A stage without hooks hashes an empty input, not the terminal
$(BUILD)/$(1)/route.key: $(call results,$(1))/4_cts.odb FORCE
	@$$(call update_key,cat $(BUILD)/$(1)/tree.key; sha256sum $(call hooks,$(1),$(ROUTE_HOOKS_$(1))) $(ROUTE_TOOL_HOOKS_$(1)) < /dev/null)

$(BUILD)/$(1)/finish.key: $(call results,$(1))/5_route.odb FORCE
	@$$(call update_key,cat $(BUILD)/$(1)/route.key; sha256sum $(call hooks,$(1),$(FINISH_HOOKS_$(1))) $(FINISH_INPUTS_$(1)) < /dev/null)

# Checks, reports and views read these scripts and constraints
$(BUILD)/$(1)/ci.key: $(call results,$(1))/3_3_place_gp.odb FORCE
	@$$(call update_key,cat $(BUILD)/$(1)/global_place.key; sha256sum $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(call hooks,$(1),ci_check ci_netlist) $(CI_CHECK_SCRIPTS_$(1)))

$(BUILD)/$(1)/report.key: $(call results,$(1))/3_place.odb FORCE
	@$$(call update_key,cat $(BUILD)/$(1)/place.key; sha256sum $(SDC_$(1)) $(call hooks,$(1),report_place picture))

$(BUILD)/$(1)/final.key: $(call final_results,$(1))/6_final.gds FORCE
	@$$(call update_key,cat $(BUILD)/$(1)/finish.key $(FINAL_KEYS_$(1)); sha256sum $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(call hooks,$(1),final_report picture views))
endef

$(foreach level,$(ALL_LEVELS),$(eval $(call key_rules,$(level))))
$(foreach level,$(ALL_LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call view_rules,$(level),slow,$(SLOW_LIBS))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call view_rules,$(level),fast,$(FAST_LIBS))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call view_rules,$(level),typ,$(TYP_LIBS))))
$(foreach level,$(ALL_LEVELS),$(eval $(call equivalence_rules,$(level),$(call synth_netlist,$(level)),equivalence)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call equivalence_rules,$(level),$(BUILD)/$(level)/ci_netlist.v,ci_equivalence,scan_out,$(call layout_synth,$(level)))))
$(eval $(bumps_rules))

# Targets by level
define level_targets
.PHONY: synth-$(1) equivalence-$(1)
synth-$(1): $(call synth_netlist,$(1)) $(BUILD)/$(1)/synth.v
equivalence-$(1): $(BUILD)/$(1)/equivalence/pass
endef

define layout_targets
.PHONY: floorplan-$(1) place-$(1) ci-place-$(1) cts-$(1) route-$(1) gds-$(1) views-$(1) final-$(1)
floorplan-$(1): $(call results,$(1))/2_floorplan.odb
place-$(1): $(call results,$(1))/3_place.odb $(BUILD)/$(1)/place_report.txt $(BUILD)/$(1)/place.png
ci-place-$(1): $(BUILD)/$(1)/ci_place.log $(BUILD)/$(1)/ci_equivalence/pass
cts-$(1): $(call results,$(1))/4_cts.odb
route-$(1): $(call results,$(1))/5_route.odb
gds-$(1): $(call results,$(1))/6_final.gds
views-$(1): $(addprefix $(call view_file,$(1)),.lef _slow.lib _fast.lib _typ.lib)
final-$(1): $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final_report.txt $(BUILD)/$(1)/final.png \
  $(BUILD)/$(1)/synth.v

# The routed layout where the sign-off configuration reads it
$(BUILD)/$(1)/final.def: $(call final_results,$(1))/6_final.def
	cp $$< $$@

# The GDS is written again without time stamps, so that the same layout always
# gives the same file, as the level above and sign-off compare them
$(BUILD)/$(1)/final.gds: $(call final_results,$(1))/6_final.gds
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' $$< $$@

# Placed and routed layout pictures, drawn by OpenROAD from the DEF and cut
# to eight colours
$(BUILD)/$(1)/place.png: $(call results,$(1))/3_place.def $(BUILD)/$(1)/report.key
	$(call slice_view_env,$(1)) PICTURE_DEF=$$< PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(call hook,$(1),picture) > $$@.log 2>&1 || { tail $$@.log; exit 1; }
	convert $$@ -colors 8 PNG8:$$@

$(BUILD)/$(1)/final.png: $(call final_results,$(1))/6_final.def $(BUILD)/$(1)/final.key
	$(call slice_view_env,$(1)) PICTURE_DEF=$$< PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(call hook,$(1),picture) > $$@.log 2>&1 || { tail $$@.log; exit 1; }
	convert $$@ -colors 8 PNG8:$$@
endef

$(foreach level,$(ALL_LEVELS),$(eval $(call level_targets,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_targets,$(level))))

include ci.mk
include signoff.mk
include tools/eco.mk
include tools/metal.mk
include tools/repair.mk
include tools/compact.mk
include tools/handoff.mk
