# Spine repair of both resets on the routed tops (make eco-stonefish_zsd, make
# metal-stonefish_zsd_1250, make final-stonefish_zsd_1250_compact), run with
# gatesyn, laypnr, eqcheck and the stock flow's finish stage
#
# Each top's database before the repair stays under its own name, written by
# eco.mk, metal.mk or the compact top's own flow, and the repaired one takes
# the name that the finish stage reads.

SPINE_PATCHES := eco/spine_reset.patch eco/spine_reset_tests.patch
SPINE_SCRIPTS := $(addprefix flow/stonefish_zsd/,spine_repair.tcl spine_hold.tcl spine_timing.tcl) tools/eco_patch.tcl

# Repaired RTL of the 1.125 GHz top
# A copy of the changed slice's source with the spine patches applied, whose
# design descriptions name the copies. The changed slice's own source stays as
# it is, because the 1.25 GHz grade is synthesized from it.
SPINE_SOURCE := $(ECO_TOP_BUILD)/source
SPINE_DESIGNS := stonefish_zsd zsd_slice

$(SPINE_SOURCE)/applied: $(ECO_SOURCE_DIR)/applied $(SPINE_PATCHES)
	rm -rf $(SPINE_SOURCE)
	mkdir -p $(SPINE_SOURCE)
	cp -r $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb $(ECO_SOURCE_DIR)/model $(SPINE_SOURCE)/
	$(foreach patch,$(SPINE_PATCHES),patch -p1 --no-backup-if-mismatch -d $(SPINE_SOURCE) < $(patch) &&) true
	@for design in $(SPINE_DESIGNS); do \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    copy = lambda path: sys.argv[3] + path[len(sys.argv[2]):] if path.startswith(sys.argv[2]) else path; \
	    design["files"] = [copy(path) for path in design["files"]]; design["model"] = copy(design["model"]); \
	    design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	    $(ECO_SOURCE_DIR)/$$design.json $(ECO_SOURCE_DIR)/ $(SPINE_SOURCE)/ $(SPINE_SOURCE)/$$design.json || exit 1; \
	done
	touch $@

# Synthesis of the repaired top with the settings of the top's own, slices as
# black boxes
DESIGN_stonefish_zsd_eco := stonefish_zsd
RTL_stonefish_zsd_eco := $(addprefix $(SPINE_SOURCE)/,$(RTL_stonefish_zsd))
REFERENCE_RTL_stonefish_zsd_eco := $(sort $(RTL_stonefish_zsd_eco))
SDC_stonefish_zsd_eco := $(SDC_stonefish_zsd)
SHIFT_SDC_stonefish_zsd_eco := $(SHIFT_SDC_stonefish_zsd)
KEEP_MODULES_stonefish_zsd_eco := $(KEEP_MODULES_stonefish_zsd)
BLACKBOXES_stonefish_zsd_eco := $(BLACKBOXES_stonefish_zsd)
MACRO_LIBS_stonefish_zsd_eco := $(MACRO_LIBS_stonefish_zsd)
MACRO_LEFS_stonefish_zsd_eco := $(MACRO_LEFS_stonefish_zsd)
$(sort $(RTL_stonefish_zsd_eco)): $(SPINE_SOURCE)/applied ;

$(BUILD)/stonefish_zsd_eco/synth.key: $(SPINE_SOURCE)/applied FORCE
	@$(call update_key,sha256sum $(RTL_stonefish_zsd_eco) tools/synth.tcl $(SDC_stonefish_zsd) \
	  $(MACRO_LIBS_stonefish_zsd) $(MACRO_LEFS_stonefish_zsd); echo '$(TOOL_VERSIONS) $(SYNTH_VT) $(KEEP_MODULES_stonefish_zsd)')

$(eval $(call synth_rules,stonefish_zsd_eco))

.PHONY: synth-stonefish_zsd_eco
synth-stonefish_zsd_eco: $(BUILD)/stonefish_zsd_eco/synth.v

# The metal top's reference is its own repaired RTL
REFERENCE_RTL_stonefish_zsd_1250_metal := $(sort $(RTL_stonefish_zsd_1250_metal))

SPINE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef))

# Worst setup and hold slack of a database at both corners, one corner a
# session
# $(1) database, $(2) title, $(3) SDC, $(4) slice views, $(5) result
spine_timing = rm -f $(5).part; for corner in slow fast; do \
  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
  LIB_FILES="$$libs" REPORT_CORNER=$$corner REPORT_TITLE="$(2)" REPORT_SDC=$(3) SLICE_VIEW_DIR=$(4) \
  DESIGN_DB=$(1) REPORT_SPEF=$(5).$$corner.spef PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -threads $(NUM_CORES) -exit flow/stonefish_zsd/spine_timing.tcl \
  > $(5).$$corner.log 2>&1 || { tail $(5).$$corner.log; exit 1; }; \
  grep "^repair:" $(5).$$corner.log >> $(5).part || exit 1; \
  rm -f $(5).$$corner.spef; done; mv $(5).part $(5)

# Repair of one top
# The spine's scan chains of the database before the repair, the repaired
# netlist stitched into the same chains, and the repair on the routed
# database: patch, placement beside each module's cells, repair of the new
# nets at both corners, incremental routing, then hold at the fast corner
# alone, fill, the record of the change and the timing after it.
# $(1) build folder, $(2) database before the repair, $(3) repaired netlist,
# $(4) folder of the results, $(5) SDC, $(6) slice views, $(7) SDC of the
# finish stage
define spine_repair_rules
$(1)/repair/chains.txt: $(2) flow/stonefish_zsd/spine_chains.tcl
	mkdir -p $(1)/repair
	REPAIR_START_DB=$(2) REPAIR_CHAINS=$$@.part $(LAYPNR) -exit flow/stonefish_zsd/spine_chains.tcl \
	  > $(1)/repair/chains.log 2>&1 || { tail $(1)/repair/chains.log; exit 1; }
	mv $$@.part $$@
	grep "^repair:" $(1)/repair/chains.log

$(1)/repair/scan_netlist.v: $(3) $(1)/repair/chains.txt flow/stonefish_zsd/spine_netlist.tcl $(6)/zsd_slice.lef
	REPAIR_LEFS="$(SPINE_LEFS) $(6)/zsd_slice.lef" SLOW_LIB_FILES="$(SLOW_LIBS) $(6)/zsd_slice_slow.lib" \
	REPAIR_NETLIST=$(3) REPAIR_CHAINS=$(1)/repair/chains.txt REPAIR_SCAN_NETLIST=$$@.part \
	  $(LAYPNR) -exit flow/stonefish_zsd/spine_netlist.tcl > $(1)/repair/scan_netlist.log 2>&1 \
	  || { tail $(1)/repair/scan_netlist.log; exit 1; }
	mv $$@.part $$@
	grep "^repair:" $(1)/repair/scan_netlist.log

$(1)/repair/timing_before.txt: $(2) flow/stonefish_zsd/spine_timing.tcl $(5) $(6)/zsd_slice_slow.lib $(6)/zsd_slice_fast.lib
	mkdir -p $(1)/repair
	$$(call spine_timing,$(2),before the repair,$(5),$(6),$$@)

$(1)/repair.key: $(1)/repair/scan_netlist.v $(1)/repair/timing_before.txt $(6)/zsd_slice_fast.lib FORCE
	@$$(call update_key,sha256sum $(2) $(1)/repair/scan_netlist.v $(SPINE_SCRIPTS) $(5) \
	  $(addprefix $(6)/zsd_slice,.lef _slow.lib _fast.lib); echo '$(DONT_USE)')

$(4)/5_route.odb: $(1)/repair.key
	rm -rf $(4) $(1)/logs $(1)/repair/reports
	mkdir -p $(4) $(1)/repair/reports
	cp $(7) $(4)/5_route.sdc
	REPAIR_START_DB=$(2) ECO_SCAN_NETLIST=$(1)/repair/scan_netlist.v REPAIR_PATCH_TCL=tools/eco_patch.tcl \
	REPAIR_DB=$(1)/repair/routed.odb REPAIR_REPORTS=$(1)/repair/reports REPAIR_SDC=$(5) SLICE_VIEW_DIR=$(6) \
	SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE)" \
	  $(TIME) $(LAYPNR) -threads $(NUM_CORES) -exit flow/stonefish_zsd/spine_repair.tcl \
	  > $(1)/repair/repair.log 2>&1 || { tail -30 $(1)/repair/repair.log; exit 1; }
	REPAIR_ROUTED_DB=$(1)/repair/routed.odb REPAIR_DB=$$@.part REPAIR_REPORTS=$(1)/repair/reports \
	REPAIR_SDC=$(5) SLICE_VIEW_DIR=$(6) FAST_LIB_FILES="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	DONT_USE_CELLS="$(DONT_USE)" \
	  $(TIME) $(LAYPNR) -threads $(NUM_CORES) -exit flow/stonefish_zsd/spine_hold.tcl \
	  > $(1)/repair/hold.log 2>&1 || { tail -30 $(1)/repair/hold.log; exit 1; }
	$$(call spine_timing,$$@.part,after the repair,$(5),$(6),$(1)/repair/timing_after.txt)
	cat $(1)/repair/timing_before.txt > $(1)/repair/report.txt.part
	grep -h "^repair:" $(1)/repair/repair.log $(1)/repair/hold.log $(1)/repair/timing_after.txt \
	  >> $(1)/repair/report.txt.part
	mv $(1)/repair/report.txt.part $(1)/repair/report.txt
	mv $$@.part $$@
	grep -E "^repair: ([0-9]+ (cells|routing)|.*corner)" $(1)/repair/report.txt

# The routed netlist for the equivalence check, without the scan outputs and
# the cells that have no function
$(1)/repair/final_netlist.v: $(4)/6_final.gds flow/stonefish_zsd/spine_final_netlist.tcl
	DESIGN_DB=$(4)/6_final.odb NETLIST=$$@.part $(LAYPNR) -exit flow/stonefish_zsd/spine_final_netlist.tcl \
	  > $(1)/repair/final_netlist.log 2>&1 || { tail $(1)/repair/final_netlist.log; exit 1; }
	mv $$@.part $$@
endef

# Equivalence of a repaired top's routed netlist with its RTL, scan held off
# and the scan outputs taken off both. The top has two clocks, so the job
# names both and turns control_rule off, as the checker asks of a design with
# several clocks. Crossings are left to sign-off's crossings check.
# $(1) level, $(2) netlist
define spine_equivalence_rules
$(BUILD)/$(1)/repair_equivalence/pass: $(2) $(call synth_netlist,$(1))
	rm -rf $(BUILD)/$(1)/repair_equivalence
	mkdir -p $(BUILD)/$(1)/repair_equivalence/in
	$(GATESYN) ref --top stonefish_zsd --ignore-assertions $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --blackbox zsd_slice \
	  --remove-port scan_out --findings $(BUILD)/$(1)/repair_equivalence/in/reference.findings \
	  -o $(BUILD)/$(1)/repair_equivalence/in/reference.v $(REFERENCE_RTL_$(1)) \
	  > $(BUILD)/$(1)/repair_equivalence/reference.log 2>&1 || { tail $(BUILD)/$(1)/repair_equivalence/reference.log; exit 1; }
	cp $(2) $(BUILD)/$(1)/repair_equivalence/in/netlist.v
	printf '%s\n' \
	  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: stonefish_zsd" "verilog_design2_top: stonefish_zsd" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(SLOW_LIBS))))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: [clk, hclk]" "control_rule: off" \
	  "constants: {scan_en: 0}" "budget_wall_s: 3600" \
	  "threads: $(NUM_CORES)" "report_json: report.json" > $(BUILD)/$(1)/repair_equivalence/job.yaml
	cd $(BUILD)/$(1)/repair_equivalence && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	grep Verdict $(BUILD)/$(1)/repair_equivalence/eqcheck.log
	touch $$@
endef

# 1.125 GHz ECO top
# The database that the top's hold round writes keeps its own name
ECO_TOP_HOLD_DB := $(ECO_TOP_BUILD)/hold_routed.odb

SPINE_ECO_NETLIST := $(call synth_netlist,stonefish_zsd_eco)
SPINE_ECO_SDC := $(ECO_TOP_START)/5_route.sdc
$(eval $(call spine_repair_rules,$(ECO_TOP_BUILD),$(ECO_TOP_HOLD_DB),$(SPINE_ECO_NETLIST),$(ECO_TOP_RESULTS),$(SDC_stonefish_zsd),$(ECO_BUILD)/views,$(SPINE_ECO_SDC)))
$(eval $(call spine_equivalence_rules,stonefish_zsd_eco,$(ECO_TOP_BUILD)/repair/final_netlist.v))

.PHONY: repair-stonefish_zsd_eco
repair-stonefish_zsd_eco: $(ECO_TOP_BUILD)/repair_equivalence/pass
eco-stonefish_zsd: $(ECO_TOP_BUILD)/synth.v

# 1.25 GHz metal top
# The metal change writes its own database, which the repair starts from. The
# repaired netlist is the metal top's synthesis, whose source carries the spine
# patches.
METAL_TOP_BUILD := $(call metal_build,stonefish_zsd_1250)
METAL_TOP_RESULTS := $(call metal_results,stonefish_zsd_1250)
METAL_TOP_CHANGE_DB := $(call metal_change_db,stonefish_zsd_1250)

SPINE_METAL_NETLIST := $(call synth_netlist,stonefish_zsd_1250_metal)
SPINE_METAL_SDC := $(METAL_BASE_stonefish_zsd_1250)/6_final.sdc
$(eval $(call spine_repair_rules,$(METAL_TOP_BUILD),$(METAL_TOP_CHANGE_DB),$(SPINE_METAL_NETLIST),$(METAL_TOP_RESULTS),$(SDC_stonefish_zsd_1250),$(METAL_SLICE_VIEWS),$(SPINE_METAL_SDC)))
$(eval $(call spine_equivalence_rules,stonefish_zsd_1250_metal,$(METAL_TOP_BUILD)/repair/final_netlist.v))

.PHONY: repair-stonefish_zsd_1250_metal
repair-stonefish_zsd_1250_metal: $(METAL_TOP_BUILD)/repair_equivalence/pass

# 1.25 GHz compact top
# The compact top's flow lays out the synthesis of the metal revision's RTL
# without the spine patches (stonefish_zsd_1250_compact_start), which builds
# release 1.6's compact top again, and the repair starts from its final
# database in a folder of its own, so that the flow's logs stay. The repaired
# netlist is the compact top's own synthesis, whose source carries the spine
# patches. The finish stage then runs on the repaired database as variant
# repair, whose results the Makefile names as the level's final layout.
COMPACT_START_SOURCE := $(BUILD)/stonefish_zsd_1250_compact_start/source
COMPACT_START_PATCHES := $(filter-out $(SPINE_PATCHES),$(METAL_PATCHES))

$(COMPACT_START_SOURCE)/applied: $(GRADE_SOURCE)/applied $(COMPACT_START_PATCHES)
	rm -rf $(COMPACT_START_SOURCE)
	mkdir -p $(COMPACT_START_SOURCE)
	cp -r $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb $(GRADE_SOURCE)/model $(COMPACT_START_SOURCE)/
	$(foreach patch,$(COMPACT_START_PATCHES),patch -p1 --no-backup-if-mismatch -d $(COMPACT_START_SOURCE) < $(patch) &&) true
	touch $@

# Synthesis of the start with the compact top's settings
RTL_stonefish_zsd_1250_compact_start := $(addprefix $(COMPACT_START_SOURCE)/,$(RTL_stonefish_zsd))
REFERENCE_RTL_stonefish_zsd_1250_compact_start := $(sort $(RTL_stonefish_zsd_1250_compact_start))
SDC_stonefish_zsd_1250_compact_start := $(SDC_stonefish_zsd_1250_compact)
KEEP_MODULES_stonefish_zsd_1250_compact_start := $(KEEP_MODULES_stonefish_zsd_1250_compact)
BLACKBOXES_stonefish_zsd_1250_compact_start := $(BLACKBOXES_stonefish_zsd_1250_compact)
MACRO_LIBS_stonefish_zsd_1250_compact_start := $(MACRO_LIBS_stonefish_zsd_1250_compact)
MACRO_LEFS_stonefish_zsd_1250_compact_start := $(MACRO_LEFS_stonefish_zsd_1250_compact)
$(sort $(RTL_stonefish_zsd_1250_compact_start)): $(COMPACT_START_SOURCE)/applied ;

$(BUILD)/stonefish_zsd_1250_compact_start/synth.key: $(COMPACT_START_SOURCE)/applied FORCE
	@$(call update_key,sha256sum $(RTL_stonefish_zsd_1250_compact_start) tools/synth.tcl $(SDC_stonefish_zsd_1250_compact) \
	  $(MACRO_LIBS_stonefish_zsd_1250_compact) $(MACRO_LEFS_stonefish_zsd_1250_compact); \
	  echo '$(TOOL_VERSIONS) $(SYNTH_VT) $(KEEP_MODULES_stonefish_zsd_1250_compact)')

$(eval $(call synth_rules,stonefish_zsd_1250_compact_start))
$(eval $(call equivalence_rules,stonefish_zsd_1250_compact_start,$(call synth_netlist,stonefish_zsd_1250_compact_start),equivalence))

COMPACT_START_RESULTS := $(call results,stonefish_zsd_1250_compact)
COMPACT_REPAIR_RESULTS := $(call final_results,stonefish_zsd_1250_compact)
$(eval $(call spine_repair_rules,$(COMPACT_REPAIR_BUILD),$(COMPACT_START_RESULTS)/6_final.odb,$(call synth_netlist,stonefish_zsd_1250_compact),$(COMPACT_REPAIR_RESULTS),$(SDC_stonefish_zsd_1250_compact),$(COMPACT_SLICE_VIEWS),$(COMPACT_START_RESULTS)/6_final.sdc))
$(eval $(call spine_equivalence_rules,stonefish_zsd_1250_compact,$(COMPACT_REPAIR_BUILD)/repair/final_netlist.v))

# The stock flow's finish stage (extraction, final report, GDS merge) on the
# repaired database, with the start's fill as the repair left it
$(COMPACT_REPAIR_RESULTS)/6_final.gds: $(COMPACT_REPAIR_RESULTS)/5_route.odb $(FINISH_INPUTS_stonefish_zsd_1250_compact)
	rm -f $(COMPACT_REPAIR_RESULTS)/6_*
	$(TIME) $(call ORFS,stonefish_zsd_1250_compact) WORK_HOME=$(abspath $(COMPACT_REPAIR_BUILD)) FLOW_VARIANT=repair \
	  -o $(abspath $(COMPACT_REPAIR_RESULTS))/5_route.odb -o $(abspath $(COMPACT_REPAIR_RESULTS))/5_route.sdc do-finish do-gds

$(COMPACT_REPAIR_RESULTS)/6_final.odb $(COMPACT_REPAIR_RESULTS)/6_final.def $(COMPACT_REPAIR_RESULTS)/6_final.spef: \
  $(COMPACT_REPAIR_RESULTS)/6_final.gds ;

.PHONY: repair-stonefish_zsd_1250_compact
repair-stonefish_zsd_1250_compact: $(BUILD)/stonefish_zsd_1250_compact/repair_equivalence/pass
