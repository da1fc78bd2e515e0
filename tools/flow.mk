# Rules that call gatesyn, laypnr (in the stock ORFS flow), poppy and eqcheck

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
POPPY := poppy
EQCHECK := eqcheck
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

SYNTH_VT := RVT LVT SLVT

# DFFHQx4 and DFFLQx4 have no scan twin, so no flop may map to them
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

comma := ,
empty :=
space := $(empty) $(empty)

# Cell libraries of a corner (SS, FF or TT) in every Vt flavour, then the macros
corner_libs = $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
TYP_LIBS = $(call corner_libs,TT)

TOOL_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) -version 2>/dev/null | tail -1; $(POPPY) --version; $(EQCHECK) --version)

results = $(BUILD)/$(1)/results/asap7/$(call design_of,$(1))/base
logs = $(BUILD)/$(1)/logs/asap7/$(call design_of,$(1))/base

# Synthesis
# $(1) level
define synth_rules
$(call synth_netlist,$(1)): $(BUILD)/$(1)/synth.key
	rm -rf $(BUILD)/$(1)/synth
	mkdir -p $(BUILD)/$(1)/synth
	SYNTH_TOP=$(call design_of,$(1)) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_SDC=$(SDC_$(1)) \
	SYNTH_SOURCES="$(RTL_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_KEEP="$(KEEP_MODULES_$(1))" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(1))" SYNTH_MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	SYNTH_VT="$(SYNTH_VT)" PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(TIME) $(GATESYN) --run-record $(BUILD)/$(1)/synth/run.json tools/synth.tcl \
	  > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(BUILD)/$(1)/synth/synth.log

# The netlist where the sign-off configuration reads it
$(BUILD)/$(1)/synth.v: $(call synth_netlist,$(1))
	cp $$< $$@
endef

# laypnr's own clock tree options, which a level's CTS_ARGS takes as
# TREE_OPTIONS. Its tree builder spends skew on timing unless -max_skew
# bounds it, so the slice's tree is held to 20 ps and the top's to 25 ps.
TREE_OPTIONS_zsd_slice := -max_skew 20
TREE_OPTIONS_stonefish_zsd := -max_skew 25
TREE_OPTIONS_zsd_slice_1250 := $(TREE_OPTIONS_zsd_slice)
TREE_OPTIONS_stonefish_zsd_1250 := $(TREE_OPTIONS_stonefish_zsd)
TREE_OPTIONS_zsd_slice_1250_compact := $(TREE_OPTIONS_zsd_slice_1250)
TREE_OPTIONS_stonefish_zsd_1250_compact := $(TREE_OPTIONS_stonefish_zsd_1250)
TREE_OPTIONS_zsd_slice_1250_lp := $(TREE_OPTIONS_zsd_slice_1250_compact)
TREE_OPTIONS_stonefish_zsd_1250_lp := $(TREE_OPTIONS_stonefish_zsd_1250_compact)

# laypnr's own steps in a level's routing, as hooks of that stage: its
# settings for global routing, and its repair on extracted wires after
# detailed routing
GLOBAL_ROUTE_TOOL_HOOK_stonefish_zsd := tools/top_route.tcl
DETAIL_ROUTE_TOOL_HOOK_stonefish_zsd := tools/top_routed.tcl
ROUTE_TOOL_HOOKS_stonefish_zsd := $(GLOBAL_ROUTE_TOOL_HOOK_stonefish_zsd) $(DETAIL_ROUTE_TOOL_HOOK_stonefish_zsd)
GLOBAL_ROUTE_TOOL_HOOK_stonefish_zsd_1250 := $(GLOBAL_ROUTE_TOOL_HOOK_stonefish_zsd)
# laypnr's setting at the grade top's floorplan, which keeps every port's
# buffer through the repairs
FLOORPLAN_TOOL_HOOK_stonefish_zsd_1250 := tools/top_floorplan.tcl
# The grade top's routed repair also takes back hold buffers that cost setup
DETAIL_ROUTE_TOOL_HOOK_stonefish_zsd_1250 := tools/top_routed_1250.tcl
ROUTE_TOOL_HOOKS_stonefish_zsd_1250 := $(GLOBAL_ROUTE_TOOL_HOOK_stonefish_zsd_1250) $(DETAIL_ROUTE_TOOL_HOOK_stonefish_zsd_1250) \
  flow/stonefish_zsd_1250/hold_trim.tcl
# The compact top takes the grade top's steps
FLOORPLAN_TOOL_HOOK_stonefish_zsd_1250_compact := $(FLOORPLAN_TOOL_HOOK_stonefish_zsd_1250)
GLOBAL_ROUTE_TOOL_HOOK_stonefish_zsd_1250_compact := $(GLOBAL_ROUTE_TOOL_HOOK_stonefish_zsd_1250)
DETAIL_ROUTE_TOOL_HOOK_stonefish_zsd_1250_compact := $(DETAIL_ROUTE_TOOL_HOOK_stonefish_zsd_1250)
ROUTE_TOOL_HOOKS_stonefish_zsd_1250_compact := $(ROUTE_TOOL_HOOKS_stonefish_zsd_1250)
# The low-power top takes the compact top's steps
FLOORPLAN_TOOL_HOOK_stonefish_zsd_1250_lp := $(FLOORPLAN_TOOL_HOOK_stonefish_zsd_1250_compact)
GLOBAL_ROUTE_TOOL_HOOK_stonefish_zsd_1250_lp := $(GLOBAL_ROUTE_TOOL_HOOK_stonefish_zsd_1250_compact)
DETAIL_ROUTE_TOOL_HOOK_stonefish_zsd_1250_lp := $(DETAIL_ROUTE_TOOL_HOOK_stonefish_zsd_1250_compact)
ROUTE_TOOL_HOOKS_stonefish_zsd_1250_lp := $(ROUTE_TOOL_HOOKS_stonefish_zsd_1250_compact)

# Layout stages in the stock flow, with the synthesized netlist in place of
# its own synthesis step
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  TREE_OPTIONS="$(TREE_OPTIONS_$(1))" \
  $(if $(FLOORPLAN_TOOL_HOOK_$(1)),PRE_FLOORPLAN_TCL=$(abspath $(FLOORPLAN_TOOL_HOOK_$(1)))) \
  $(if $(GLOBAL_ROUTE_TOOL_HOOK_$(1)),PRE_GLOBAL_ROUTE_TCL=$(abspath $(GLOBAL_ROUTE_TOOL_HOOK_$(1)))) \
  $(if $(DETAIL_ROUTE_TOOL_HOOK_$(1)),POST_DETAIL_ROUTE_TCL=$(abspath $(DETAIL_ROUTE_TOOL_HOOK_$(1)))) \
  SYNTH_NETLIST_FILES=$(abspath $(call layout_netlist,$(1))) \
  -o $(abspath $(call results,$(1)))/1_2_yosys.v -o $(abspath $(call results,$(1)))/1_2_yosys.sdc

# Results of earlier stages that a stage's run must take as they are
# $(1) level, $(2) file names
kept = $(foreach file,$(2),-o $(abspath $(call results,$(1)))/$(file))

# $(1) level
define layout_rules
$(call results,$(1))/2_floorplan.odb: $(BUILD)/$(1)/floorplan.key
	rm -rf $(call results,$(1)) $(call logs,$(1)) $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects
	mkdir -p $(call results,$(1))
	cp $(call layout_netlist,$(1)) $(call results,$(1))/1_2_yosys.v
	cp $(SDC_$(1)) $(call results,$(1))/1_2_yosys.sdc
	$(call ORFS,$(1)) floorplan

$(call results,$(1))/3_3_place_gp.odb: $(BUILD)/$(1)/global_place.key
	rm -f $(call results,$(1))/3_*
	$(call ORFS,$(1)) -o $(abspath $(call results,$(1)))/2_floorplan.odb \
	  -o $(abspath $(call results,$(1)))/2_floorplan.sdc 3_3_place_gp

$(call results,$(1))/3_place.odb: $(BUILD)/$(1)/place.key
	rm -f $(call results,$(1))/3_4_* $(call results,$(1))/3_5_* $(call results,$(1))/3_place.*
	$(call ORFS,$(1)) -o $(abspath $(call results,$(1)))/2_floorplan.odb \
	  -o $(abspath $(call results,$(1)))/2_floorplan.sdc \
	  -o $(abspath $(call results,$(1)))/3_3_place_gp.odb place

# Clock tree, routing and the finish (fill, extraction, GDS), each stage from
# the results of the one before
$(call results,$(1))/4_cts.odb: $(BUILD)/$(1)/tree.key
	rm -f $(call results,$(1))/4_* $(call results,$(1))/5_* $(call results,$(1))/6_*
	$(TIME) $(call ORFS,$(1)) $(call kept,$(1),3_place.odb 3_place.sdc) cts

$(call results,$(1))/5_route.odb: $(BUILD)/$(1)/route.key
	rm -f $(call results,$(1))/5_* $(call results,$(1))/6_*
	$(TIME) $(call ORFS,$(1)) $(call kept,$(1),4_cts.odb 4_cts.sdc) route

$(call results,$(1))/6_final.gds: $(BUILD)/$(1)/finish.key
	rm -f $(call results,$(1))/6_*
	$(TIME) $(call ORFS,$(1)) $(call kept,$(1),5_route.odb 5_route.sdc) finish

$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.def $(call results,$(1))/6_final.spef: $(call results,$(1))/6_final.gds ;

# DEF copies for the picture and the early sign-off, which cannot read the database
$(call results,$(1))/%.def: $(call results,$(1))/%.odb
	echo 'read_db $$<; write_def $$@' > $$@.tcl
	$(LAYPNR) -exit $$@.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }

# CI checks after global placement, in each mode. Besides the script's own
# faults, the run fails on an SDC name that matches nothing (STA "... not
# found") and on any warning of check_setup ("Warning: There are N ...").
$(BUILD)/$(1)/ci_place.log: $(call results,$(1))/3_3_place_gp.odb $(BUILD)/$(1)/ci.key
	rm -f $$@ $$@.part
	@for sdc in $(SDC_$(1)) $(SHIFT_SDC_$(1)); do \
	  echo "checks of $$< in $$$$sdc"; \
	  $(call slice_view_env,$(1)) LIB_FILES="$(SLOW_LIBS)" DESIGN_DB=$$< CHECK_SDC=$$$$sdc $(CI_CHECK_ENV_$(1)) \
	  $(LAYPNR) -threads $(NUM_CORES) -exit $(call hook,$(1),ci_check) > $$@.tmp 2>&1 \
	  || { grep -E "ERROR|FAULT|Error" $$@.tmp; exit 1; }; \
	  if grep -E "WARNING STA-[0-9]+\] .* not found|^Warning: There (is|are) [0-9]+" $$@.tmp; then exit 1; fi; \
	  grep "^ci_check:" $$@.tmp >> $$@.part || exit 1; \
	done
	mv $$@.part $$@
	cat $$@

# Netlist of the globally placed design for its equivalence check in CI
$(BUILD)/$(1)/ci_netlist.v: $(call results,$(1))/3_3_place_gp.odb $(BUILD)/$(1)/ci.key
	DESIGN_DB=$$< NETLIST=$$@ $(LAYPNR) -exit $(call hook,$(1),ci_netlist) > $$@.log 2>&1 || { tail $$@.log; exit 1; }

# Placed timing at the slow corner, cell counts, utilization and ECO areas
$(BUILD)/$(1)/place_report.txt: $(call results,$(1))/3_place.odb $(BUILD)/$(1)/report.key
	@echo "report of $$<"
	@$(call slice_view_env,$(1)) LIB_FILES="$(SLOW_LIBS)" DESIGN_DB=$$< REPORT_SDC=$(SDC_$(1)) \
	  $(LAYPNR) -threads $(NUM_CORES) -exit $(call hook,$(1),report_place) > $$@.tmp 2>&1 || { tail $$@.tmp; exit 1; }
	grep -v "^read " $$@.tmp > $$@
	rm $$@.tmp
	grep -E "^(worst slack|tns|core|cells|utilization|ECO)" $$@

# Routed timing of each mode at each corner, on the flow's extraction
$(BUILD)/$(1)/final_report.txt: $(call final_results,$(1))/6_final.gds $(BUILD)/$(1)/final.key
	rm -f $$@ $$@.part
	@for corner in slow fast; do for mode in func shift; do \
	  echo "report of $(call final_results,$(1))/6_final.odb, $$$$mode mode, $$$$corner corner"; \
	  if [ $$$$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  if [ $$$$mode = func ]; then sdc=$(SDC_$(1)); else sdc=$(SHIFT_SDC_$(1)); fi; \
	  $(call slice_view_env,$(1)) LIB_FILES="$$$$libs" REPORT_SDC=$$$$sdc REPORT_MODE=$$$$mode REPORT_CORNER=$$$$corner \
	  DESIGN_DB=$(call final_results,$(1))/6_final.odb DESIGN_SPEF=$(call final_results,$(1))/6_final.spef \
	  $(LAYPNR) -threads $(NUM_CORES) -exit $(call hook,$(1),final_report) > $$@.tmp 2>&1 || { tail $$@.tmp; exit 1; }; \
	  grep -v "^read " $$@.tmp >> $$@.part; \
	done; done
	rm $$@.tmp
	mv $$@.part $$@
	grep -E "^(mode|worst slack|tns|cells)" $$@

# Block views for the level above: a timing model of each corner, in a
# session of its own from constraints without port drivers, and the abstract
$(call view_file,$(1)).lef: $(call view_file,$(1))_slow.lib ;
endef

# $(1) level, $(2) corner, $(3) its libraries
define view_rules
$(call view_file,$(1))_$(2).lib: $(call final_results,$(1))/6_final.gds $(BUILD)/$(1)/final.key
	mkdir -p $(BUILD)/$(1)/views
	grep -v set_driving_cell $(SDC_$(1)) > $(call view_file,$(1)).sdc
	@echo "timing view $$@"
	@$(call slice_view_env,$(1)) VIEW_CORNER=$(2) VIEW_LIB_FILES="$(3)" DESIGN_DB=$(call final_results,$(1))/6_final.odb \
	  VIEW_SPEF=$(call final_results,$(1))/6_final.spef VIEW_SDC=$(call view_file,$(1)).sdc \
	  VIEW_DIR=$(BUILD)/$(1)/views DESIGN_NAME=$(call design_of,$(1)) \
	  $(LAYPNR) -threads $(NUM_CORES) -exit $(call hook,$(1),views) > $(BUILD)/$(1)/views/$(2).log 2>&1 \
	  || { tail $(BUILD)/$(1)/views/$(2).log; exit 1; }
endef

# Equivalence of a level's netlist with its RTL, scan held off
# $(1) level, $(2) netlist, $(3) folder of the check, $(4) output ports that
# the netlist lacks, $(5) the level whose RTL and synthesis the netlist is
# compared with, if not $(1)
define equivalence_rules
$(BUILD)/$(1)/$(3)/pass: $(2) $(call synth_netlist,$(or $(5),$(1)))
	rm -rf $(BUILD)/$(1)/$(3)
	mkdir -p $(BUILD)/$(1)/$(3)/in
	$(if $(4),$(GATESYN) ref --top $(call design_of,$(1)) --ignore-assertions $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach box,$(BLACKBOXES_$(or $(5),$(1))),--blackbox $(box)) $(foreach port,$(4),--remove-port $(port)) \
	  --findings $(BUILD)/$(1)/$(3)/in/reference.findings -o $(BUILD)/$(1)/$(3)/in/reference.v $(or $(REFERENCE_RTL_$(or $(5),$(1))),$(RTL)) \
	  > $(BUILD)/$(1)/$(3)/reference.log 2>&1 || { tail $(BUILD)/$(1)/$(3)/reference.log; exit 1; },\
	  cp $(BUILD)/$(or $(5),$(1))/synth/reference.v $(BUILD)/$(or $(5),$(1))/synth/reference.v.boxes $(BUILD)/$(1)/$(3)/in/)
	cp $(2) $(BUILD)/$(1)/$(3)/in/netlist.v
	cp -r $(BUILD)/$(or $(5),$(1))/synth/stages $(BUILD)/$(1)/$(3)/in/stages
	printf '%s\n' \
	  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(call design_of,$(1))" "verilog_design2_top: $(call design_of,$(1))" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(SLOW_LIBS))))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: [clk]" \
	  "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: 3600" \
	  "threads: $(NUM_CORES)" "report_json: report.json" > $(BUILD)/$(1)/$(3)/job.yaml
	cd $(BUILD)/$(1)/$(3) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	grep Verdict $(BUILD)/$(1)/$(3)/eqcheck.log
	touch $$@
endef

# Simulation of a testbench from its file list tb/NAME.f, top module NAME
$(BUILD)/sim/%.log: tb/%.f $(RTL)
	mkdir -p $(@D)
	$(POPPY) sim -f $< --top $* --seed $(SEED) > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

# The top's bumps as sign-off's supply sources, from the M9 straps of its
# floorplan. The file is committed, so that sign-off reads it from a clean
# checkout.
BUMPS_TOML := signoff/stonefish_zsd_bumps.toml
define bumps_rules
$(BUMPS_TOML): $(call results,stonefish_zsd)/2_floorplan.odb flow/stonefish_zsd/bumps.tcl
	mkdir -p $(BUILD)/stonefish_zsd/bumps
	ODB_FILE=$$< BUMP_TOML=$$@.part BUMP_DIR=$(BUILD)/stonefish_zsd/bumps \
	  $(LAYPNR) -exit flow/stonefish_zsd/bumps.tcl > $(BUILD)/stonefish_zsd/bumps/bumps.log 2>&1 \
	  || { tail $(BUILD)/stonefish_zsd/bumps/bumps.log; exit 1; }
	{ echo "# Generated by flow/stonefish_zsd/bumps.tcl (make bumps-stonefish_zsd) from the top's power grid"; cat $$@.part; } > $$@
	rm $$@.part

.PHONY: bumps-stonefish_zsd
bumps-stonefish_zsd: $(BUMPS_TOML)
endef
