# The project's own checks beside sign-off: scan shift through every chain, a
# four-state reset, flat timing across both levels and the targets that
# sign-off does not measure. The rules that run the tools are in
# tools/checks.mk. This file goes after tools/flow.mk, whose variables it uses.

ifndef CHECKS_INCLUDED
CHECKS_INCLUDED := 1

ifeq ($(call results,zsd_slice),)
$(error checks.mk needs the layout paths of tools/flow.mk: include it after that file)
endif

CHECKS = $(BUILD)/checks
CHECK_THREADS := 3
CHECK_TIMEOUT := timeout --kill-after=60 1800
CHECK_LEVELS := zsd_slice stonefish_zsd
SIM_MODELS = $(CHECKS)/cells.v rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v
CHECKS_MAKE = $(MAKE) --no-print-directory -f Makefile -f checks.mk
PROOFS = $(BUILD)/checks_proofs

# A check's table is kept if it passes, and printed at once if it fails
# $(1) result file, $(2) command that prints the table
keep_if_passed = if $(2) > $(1).out; then mv $(1).out $(1); else cat $(1).out; exit 1; fi

# What the flow has built
# The checks read the flow's products as they are and never rebuild a level.
# They name them by absolute paths, which no rule of the flow matches, so a
# product that is missing stops the check, and a newer one reruns it.
flow_results = $(abspath $(call results,$(1)))
flow_logs = $(abspath $(call logs,$(1)))
SLICE_VIEW = $(abspath $(BUILD)/zsd_slice/views/zsd_slice_slow.lib)

# Latest layout of each level
# The routed database once the flow has written it, with extracted parasitics
# and a clock tree. Until then the placed one, with parasitics estimated from
# the placement and ideal clocks.
# $(1) module, $(2) the level whose build holds it
layout_stage = $(if $(wildcard $(call flow_results,$(1))/6_final.odb),6_final,3_place)
define layout_variables
LAYOUT_DB_$(1) = $$(call flow_results,$(2))/$$(call layout_stage,$(2)).odb
LAYOUT_PARASITICS_$(1) = $$(if $$(filter 6_final,$$(call layout_stage,$(2))),extracted,estimated)
LAYOUT_CLOCK_TREE_$(1) = $$(if $$(filter 6_final,$$(call layout_stage,$(2))),1,0)
STITCH_LOG_$(1) = $$(call flow_logs,$(2))/3_1_place_gp_skip_io.log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call layout_variables,$(level),$(level))))
LAYOUT_LIBS_zsd_slice = $(SLOW_LIBS)
LAYOUT_LIBS_stonefish_zsd = $(SLOW_LIBS) $(SLICE_VIEW)

# Layouts after the ECO
# With CHECK_LAYOUTS=eco (make check-eco) the checks read the changed slice
# and the top that holds it, and write to build/checks_eco/. The chains of
# both are told by scripts/eco_chains.py from the closed ones and the records
# of the slice's ECO and of the spine's reset repair.
CHECK_LAYOUTS := closed
eco_results = $(abspath $(BUILD)/$(1)_eco/results/asap7/$(1)/eco)
ECO_SLICE_BUILD = $(abspath $(BUILD)/zsd_slice_eco)
CLOSED_STITCH_LOG_zsd_slice := $(STITCH_LOG_zsd_slice)
CLOSED_STITCH_LOG_stonefish_zsd := $(STITCH_LOG_stonefish_zsd)
REPAIR_BUILD_stonefish_zsd = $(abspath $(BUILD)/stonefish_zsd_eco)
ifeq ($(CHECK_LAYOUTS),eco)
CHECKS = $(BUILD)/checks_eco
$(foreach level,$(CHECK_LEVELS),$(eval LAYOUT_DB_$(level) = $(call eco_results,$(level))/6_final.odb))
$(foreach level,$(CHECK_LEVELS),$(eval LAYOUT_PARASITICS_$(level) = extracted))
$(foreach level,$(CHECK_LEVELS),$(eval LAYOUT_CLOCK_TREE_$(level) = 1))
LAYOUT_LIBS_stonefish_zsd = $(SLOW_LIBS) $(ECO_SLICE_BUILD)/views/zsd_slice_slow.lib
STITCH_LOG_zsd_slice = $(CHECKS)/scan/zsd_slice_eco_chains.txt
STITCH_LOG_stonefish_zsd = $(CHECKS)/scan/stonefish_zsd_repair_chains.txt

# The 1.25 GHz grade
# With CHECK_LAYOUTS=1250 (make check-1250) the checks read the grade's levels
# as they stand, each routed or else placed, with the grade slice's views, and
# write to build/checks_1250/.
else ifeq ($(CHECK_LAYOUTS),1250)
CHECKS = $(BUILD)/checks_1250
$(foreach level,$(CHECK_LEVELS),$(eval $(call layout_variables,$(level),$(level)_1250)))
LAYOUT_LIBS_stonefish_zsd = $(SLOW_LIBS) $(abspath $(GRADE_SLICE_VIEWS))/zsd_slice_slow.lib

# The grade's metal revision
# With CHECK_LAYOUTS=1250_metal (make check-1250-metal) the checks read both
# revised levels, routed and extracted, with the revised slice's views, and
# write to build/checks_1250_metal/. The metal change leaves the scan chains
# as the base stitched them, so the slice's stitch report stands, and the
# top's chains are told by scripts/eco_chains.py from the base's and the
# record of the spine's reset repair.
else ifeq ($(CHECK_LAYOUTS),1250_metal)
CHECKS = $(BUILD)/checks_1250_metal
$(foreach level,$(CHECK_LEVELS),$(eval $(call layout_variables,$(level),$(level)_1250)))
CLOSED_STITCH_LOG_stonefish_zsd := $(STITCH_LOG_stonefish_zsd)
REPAIR_BUILD_stonefish_zsd = $(abspath $(BUILD)/stonefish_zsd_1250_metal)
STITCH_LOG_stonefish_zsd = $(CHECKS)/scan/stonefish_zsd_repair_chains.txt
$(foreach level,$(CHECK_LEVELS),$(eval LAYOUT_DB_$(level) = $(abspath $(BUILD)/$(level)_1250_metal/results/asap7/$(level)/metal)/6_final.odb))
$(foreach level,$(CHECK_LEVELS),$(eval LAYOUT_PARASITICS_$(level) = extracted))
$(foreach level,$(CHECK_LEVELS),$(eval LAYOUT_CLOCK_TREE_$(level) = 1))
LAYOUT_LIBS_stonefish_zsd = $(SLOW_LIBS) $(abspath $(BUILD)/zsd_slice_1250_metal/views)/zsd_slice_slow.lib

# The grade's compact outline
# With CHECK_LAYOUTS=1250_compact (make check-compact) the checks read the
# compact levels as they stand, each routed or else placed, with the compact
# slice's views and its own stitch report, and write to
# build/checks_1250_compact/. The top is the repaired one, routed and
# extracted, whose chains are told by scripts/eco_chains.py from its start's
# stitch report and the record of the spine's reset repair.
else ifeq ($(CHECK_LAYOUTS),1250_compact)
CHECKS = $(BUILD)/checks_1250_compact
$(foreach level,$(CHECK_LEVELS),$(eval $(call layout_variables,$(level),$(level)_1250_compact)))
LAYOUT_LIBS_stonefish_zsd = $(SLOW_LIBS) $(abspath $(COMPACT_SLICE_VIEWS))/zsd_slice_slow.lib
CLOSED_STITCH_LOG_stonefish_zsd := $(STITCH_LOG_stonefish_zsd)
REPAIR_BUILD_stonefish_zsd = $(abspath $(COMPACT_REPAIR_BUILD))
STITCH_LOG_stonefish_zsd = $(CHECKS)/scan/stonefish_zsd_repair_chains.txt
LAYOUT_DB_stonefish_zsd = $(abspath $(call final_results,stonefish_zsd_1250_compact))/6_final.odb
LAYOUT_PARASITICS_stonefish_zsd = extracted
LAYOUT_CLOCK_TREE_stonefish_zsd = 1

# The compact outline with its memory clocks gated
# With CHECK_LAYOUTS=1250_lp (make check-lp) the checks read the low-power
# levels as they stand, each routed or else placed, with the low-power
# slice's views and its own stitch report, and write to build/checks_1250_lp/.
else ifeq ($(CHECK_LAYOUTS),1250_lp)
CHECKS = $(BUILD)/checks_1250_lp
$(foreach level,$(CHECK_LEVELS),$(eval $(call layout_variables,$(level),$(level)_1250_lp)))
LAYOUT_LIBS_stonefish_zsd = $(SLOW_LIBS) $(abspath $(LP_SLICE_VIEWS))/zsd_slice_slow.lib
else ifneq ($(CHECK_LAYOUTS),closed)
$(error CHECK_LAYOUTS is '$(CHECK_LAYOUTS)', not closed, eco, 1250, 1250_metal, 1250_compact or 1250_lp)
endif

# Simulation models of the kit's cells in every Vt flavour
$(CHECKS)/cells.v: scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# Scan shift
# Chains 0 to 31 of the top run through the four slices, eight each, and
# chains 32 to 39 through the spine.
SCAN_BENCH_zsd_slice := scan_slice_tb
SCAN_BENCH_stonefish_zsd := scan_top_tb
SCAN_CHAINS_zsd_slice := 8
SCAN_CHAINS_stonefish_zsd := 40
SCAN_NETLISTS_zsd_slice = $(CHECKS)/zsd_slice/netlist.v
SCAN_NETLISTS_stonefish_zsd = $(CHECKS)/stonefish_zsd/netlist.v $(CHECKS)/zsd_slice/netlist.v
SCAN_STITCH_zsd_slice = 0:$(STITCH_LOG_zsd_slice)
SCAN_STITCH_stonefish_zsd = $(foreach offset,0 8 16 24,$(offset):$(STITCH_LOG_zsd_slice)) 0:$(STITCH_LOG_stonefish_zsd)
SCAN_OPTIONS_zsd_slice :=
SCAN_OPTIONS_stonefish_zsd :=
# The grade top appends a segment of spine flops behind each slice chain, and
# its stitch report gives that segment's length on the chain's own line
ifneq ($(filter 1250 1250_metal 1250_compact 1250_lp,$(CHECK_LAYOUTS)),)
SCAN_OPTIONS_stonefish_zsd := --add-segments
endif
# The low-power slice's memory clock gates stay closed in shift. A watch is
# bound to each SRAM clock pin, 16 a slice, and any rise with scan_en high is
# an error. Other levels clock their SRAMs in shift, so only these get it.
SCAN_WATCH :=
ifeq ($(CHECK_LAYOUTS),1250_lp)
SCAN_WATCH := tests/scan_memory_clocks.sv
SCAN_OPTIONS_zsd_slice += --memory-clocks 16
SCAN_OPTIONS_stonefish_zsd += --memory-clocks 64
endif
scan_stitch = --chains $(SCAN_CHAINS_$(1)) $(SCAN_OPTIONS_$(1)) $(addprefix --stitch ,$(SCAN_STITCH_$(1)))
stitch_logs = $(sort $(foreach item,$(SCAN_STITCH_$(1)),$(word 2,$(subst :, ,$(item)))))

define scan_rules
$(CHECKS)/scan/$(1).f: $(SCAN_NETLISTS_$(1)) $(CHECKS)/cells.v tests/$(SCAN_BENCH_$(1)).sv $(SCAN_WATCH)
	mkdir -p $$(@D)
	printf '%s\n' tests/$(SCAN_BENCH_$(1)).sv $(SCAN_NETLISTS_$(1)) $(SIM_MODELS) $(SCAN_WATCH) > $$@

$(CHECKS)/scan/$(1).cycles: $(call stitch_logs,$(1)) scripts/scan_check.py
	mkdir -p $$(@D)
	python3 scripts/scan_check.py --cycles-needed $(call scan_stitch,$(1)) > $$@

$(CHECKS)/scan/$(1).txt: $(CHECKS)/scan/$(1).log $(call stitch_logs,$(1)) scripts/scan_check.py
	@$$(call keep_if_passed,$$@,python3 scripts/scan_check.py $$< $(call scan_stitch,$(1)))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

# The top's chains after the spine's reset repair: those of the database that
# the repair started from, with the flops that its scan netlist adds, renames
# and bridges
$(CHECKS)/scan/stonefish_zsd_repair_chains.txt: $(CLOSED_STITCH_LOG_stonefish_zsd) \
  $(REPAIR_BUILD_stonefish_zsd)/repair/chains.txt $(REPAIR_BUILD_stonefish_zsd)/repair/scan_netlist.log scripts/eco_chains.py
	mkdir -p $(@D)
	python3 scripts/eco_chains.py --stitch $(CLOSED_STITCH_LOG_stonefish_zsd) \
	  --links $(REPAIR_BUILD_stonefish_zsd)/repair/chains.txt --changes $(REPAIR_BUILD_stonefish_zsd)/repair/scan_netlist.log > $@.part
	mv $@.part $@

# The changed slice's chains: the closed ones with the new flops that the
# ECO's scan netlist appends
$(CHECKS)/scan/zsd_slice_eco_chains.txt: $(CLOSED_STITCH_LOG_zsd_slice) $(ECO_SLICE_BUILD)/chains.txt \
  $(ECO_SLICE_BUILD)/scan_netlist.log scripts/eco_chains.py
	mkdir -p $(@D)
	python3 scripts/eco_chains.py --stitch $(CLOSED_STITCH_LOG_zsd_slice) --links $(ECO_SLICE_BUILD)/chains.txt \
	  --changes $(ECO_SLICE_BUILD)/scan_netlist.log > $@.part
	mv $@.part $@

# Timed scan shift
# The routed levels in shift mode at the fast corner, annotated with their SDF,
# with the cells' timing checks on. The slice's delays come from its routed
# database. The top's come from the netlists of both levels timed as one, so
# that the spine's clock tree and those of the slices meet in one SDF.
# A level that is only placed has no SPEF here, so the check cannot run.
SCAN_SDF_DB_zsd_slice = $(LAYOUT_DB_zsd_slice)
SCAN_SDF_SPEF_zsd_slice = $(LAYOUT_DB_zsd_slice:.odb=.spef)
SCAN_SDF_SPEF_stonefish_zsd = $(LAYOUT_DB_stonefish_zsd:.odb=.spef)
SCAN_SDF_INPUTS_zsd_slice = $(SCAN_SDF_DB_zsd_slice) $(SCAN_SDF_SPEF_zsd_slice)
SCAN_SDF_INPUTS_stonefish_zsd = $(SCAN_NETLISTS_stonefish_zsd) $(SCAN_SDF_SPEF_stonefish_zsd) $(SCAN_SDF_SPEF_zsd_slice)

# A late clock on one slice flop, for the bad cases. At 36 ps its scan input
# changes inside the flop's hold window, and at 100 ps the flop takes the new
# bit, so its chain comes out one flop short.
SCAN_SDF_CASE_PIN = u_input.storage[5][58]$$_DFFE_PP_/CLK
SCAN_SDF_LATE_hold = '$(SCAN_SDF_CASE_PIN)' 36
SCAN_SDF_LATE_race = '$(SCAN_SDF_CASE_PIN)' 100
SCAN_SDF_CASE =

# With scan_en at 1 the D pin of a scan flop and the ENA pin of a clock gate
# reach nothing, so their timing checks are taken out. The kit's models check
# D whatever SE is, and the status registers' D changes on the clock edge in
# shift, fed from hclk through a crossing that has no hold check.
$(CHECKS)/scan_sdf/%_shift.sdf: $(CHECKS)/scan_sdf/%.sdf scripts/sdf_shift.py
	python3 scripts/sdf_shift.py $< $@ $(if $(SCAN_SDF_CASE),--late-clock $(SCAN_SDF_LATE_$(SCAN_SDF_CASE)))

define scan_sdf_rules
$(CHECKS)/scan_sdf/$(1).txt: $(CHECKS)/scan_sdf/$(1).log $(CHECKS)/scan_sdf/$(1).violations $(call stitch_logs,$(1)) scripts/scan_check.py
	@python3 scripts/scan_check.py $$< $(call scan_stitch,$(1)) > $$@.out; result=$$$$?; \
	  violations=$$$$(grep -c . $(CHECKS)/scan_sdf/$(1).violations); \
	  echo "$$$$violations timing check violations" >> $$@.out; \
	  head -5 $(CHECKS)/scan_sdf/$(1).violations >> $$@.out; \
	  if [ $$$$result -eq 0 ] && [ $$$$violations -eq 0 ]; then mv $$@.out $$@; else cat $$@.out; exit 1; fi
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_sdf_rules,$(level))))

# Reset
# The top from an unknown start, as RTL and as the synthesized netlists of both
# levels. RESET_RTL is the folder that holds rtl/, so that a bad case can
# stand in a copy.
RESET_RTL = .
RESET_FILES_rtl = $(addprefix $(RESET_RTL)/,$(RTL_stonefish_zsd))
RESET_FILES_synth = $(abspath $(BUILD)/stonefish_zsd/synth/stonefish_zsd.v $(BUILD)/zsd_slice/synth/zsd_slice.v)
RESET_RUNS = rtl synth
ifeq ($(CHECK_LAYOUTS),eco)
RESET_RTL = $(ECO_SLICE_BUILD)/source
RESET_FILES_synth = $(abspath $(BUILD)/stonefish_zsd/synth/stonefish_zsd.v) $(ECO_SLICE_BUILD)/synth/zsd_slice.v
endif
# The grade is built from the changed RTL, which make applies in the ECO's copy
ifeq ($(CHECK_LAYOUTS),1250)
RESET_RTL = $(ECO_SLICE_BUILD)/source
RESET_FILES_synth = $(abspath $(call synth_netlist,stonefish_zsd_1250) $(call synth_netlist,zsd_slice_1250))
endif
# The compact outline is built from the metal revision's copy
ifeq ($(CHECK_LAYOUTS),1250_compact)
RESET_RTL = $(COMPACT_SOURCE)
RESET_FILES_synth = $(abspath $(call synth_netlist,stonefish_zsd_1250_compact) $(call synth_netlist,zsd_slice_1250_compact))
endif
# The low-power levels are built from their own copy, which adds the memory
# clock gate's file
ifeq ($(CHECK_LAYOUTS),1250_lp)
RESET_RTL = $(LP_SOURCE)
RESET_FILES_rtl = $(addprefix $(RESET_RTL)/,$(RTL_stonefish_zsd) $(LP_FILES))
RESET_FILES_synth = $(abspath $(call synth_netlist,stonefish_zsd_1250_lp) $(call synth_netlist,zsd_slice_1250_lp))
endif

define reset_rules
$(CHECKS)/reset/$(1).f: $(RESET_FILES_$(1)) $(CHECKS)/cells.v tests/reset_top_tb.sv
	mkdir -p $$(@D)
	printf '%s\n' tests/reset_top_tb.sv $(RESET_FILES_$(1)) $(SIM_MODELS) > $$@
endef
$(foreach run,$(RESET_RUNS),$(eval $(call reset_rules,$(run))))

# The simulation has passed once its log exists; the bench's counts are shown
$(CHECKS)/reset/%.txt: $(CHECKS)/reset/%.log
	@grep -x "reset end" $< > /dev/null || { echo "reset $*: the bench did not finish"; exit 1; }
	@grep -E "^[0-9]+ passed, 0 failed$$" $< | sed 's/^/reset $*: /' > $@.out
	@test -s $@.out || { echo "reset $*: no count of passed and failed checks"; exit 1; }
	@mv $@.out $@

# Flat timing
FLAT_MODES = func shift
FLAT_CORNERS = ss ff
FLAT_SDC_func = constraints/stonefish_zsd_func.sdc
FLAT_SDC_shift = constraints/stonefish_zsd_shift.sdc
FLAT_LIBS_ss = $(SLOW_LIBS)
FLAT_LIBS_ff = $(FAST_LIBS)
FLAT_TOP_NETLIST = $(CHECKS)/stonefish_zsd/netlist.v
FLAT_SLICE_NETLIST = $(CHECKS)/zsd_slice/netlist.v
FLAT_TOP_SPEF = $(CHECKS)/stonefish_zsd/parasitics.spef
FLAT_SLICE_SPEF = $(CHECKS)/zsd_slice/parasitics.spef
parasitics_source = $(if $(filter extracted,$(1)),extracted from the routes,estimated from the placement)
FLAT_PARASITICS = top $(call parasitics_source,$(LAYOUT_PARASITICS_stonefish_zsd)), slice $(call parasitics_source,$(LAYOUT_PARASITICS_zsd_slice))
FLAT_LOGIC =
ifneq ($(filter eco 1250 1250_metal 1250_compact 1250_lp,$(CHECK_LAYOUTS)),)
FLAT_LOGIC = u_config.steal_threshold* u_steal_arbiter.plan_valid*
endif
ifneq ($(filter 1250 1250_metal,$(CHECK_LAYOUTS)),)
FLAT_SDC_func = $(SDC_stonefish_zsd_1250)
endif
ifeq ($(CHECK_LAYOUTS),1250_compact)
FLAT_SDC_func = $(SDC_stonefish_zsd_1250_compact)
FLAT_SDC_shift = $(SHIFT_SDC_stonefish_zsd_1250_compact)
endif
ifeq ($(CHECK_LAYOUTS),1250_lp)
FLAT_SDC_func = $(SDC_stonefish_zsd_1250_lp)
FLAT_SDC_shift = $(SHIFT_SDC_stonefish_zsd_1250_lp)
endif
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat/$(mode)_$(corner).rpt))

$(CHECKS)/flat/summary.txt: $(FLAT_REPORTS) scripts/flat_summary.py
	@$(call keep_if_passed,$@,python3 scripts/flat_summary.py $(@D) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS))

# Slice port budgets
# Every pin of the four slices against the budget that the slice's SDC gives
# its port, at SS with both levels' parasitics. The slice's and the top's own
# functional SDCs set derates and uncertainty. The table is kept only when no
# pin is past its budget, and on a failure the worst pins are shown.
BUDGET_SLICE_SDC = $(SDC_zsd_slice)
BUDGET_TOP_SDC = $(FLAT_SDC_func)
ifneq ($(filter 1250 1250_metal,$(CHECK_LAYOUTS)),)
BUDGET_SLICE_SDC = $(SDC_zsd_slice_1250)
endif
ifeq ($(CHECK_LAYOUTS),1250_compact)
BUDGET_SLICE_SDC = $(SDC_zsd_slice_1250_compact)
endif
ifeq ($(CHECK_LAYOUTS),1250_lp)
BUDGET_SLICE_SDC = $(SDC_zsd_slice_1250_lp)
endif

$(CHECKS)/budgets/table.txt: $(CHECKS)/budgets/flat.rpt
	@test "$(LAYOUT_PARASITICS_zsd_slice) $(LAYOUT_PARASITICS_stonefish_zsd)" = "extracted extracted" \
	  || { echo "slice budgets: both levels must be routed, with a clock tree and extracted parasitics"; exit 1; }
	@sed -n '/^slice port budgets/,$$p' $< > $@.out
	@if grep -Eq '^budget result: [0-9]+ checks .*, 0 failed$$' $@.out; then mv $@.out $@; else \
	  grep -v '^FAIL \|^budget result: ' $@.out; grep '^FAIL ' $@.out | head -20; \
	  grep '^budget result: ' $@.out || echo "slice budgets: no result in $<"; exit 1; fi

# Targets
# Each level is measured from its synthesized netlist, its floorplan, its
# placement and, once routed, its final layout.
TARGET_DB_synth = $(call flow_results,$(1))/1_synth.odb
TARGET_DB_floorplan = $(call flow_results,$(1))/2_floorplan.odb
TARGET_DB_place = $(call flow_results,$(1))/3_place.odb
TARGET_DB_final = $(call flow_results,$(1))/6_final.odb
target_stages = synth floorplan place $(if $(filter 6_final,$(call layout_stage,$(1))),final)
TARGET_SDC_zsd_slice = $(SDC_zsd_slice)
TARGET_SDC_stonefish_zsd = $(SDC_stonefish_zsd)
# The ECO starts from the closed databases, so only the final stage changes
ifeq ($(CHECK_LAYOUTS),eco)
TARGET_DB_final = $(call eco_results,$(1))/6_final.odb
target_stages = synth floorplan place final
endif
ifeq ($(CHECK_LAYOUTS),1250)
TARGET_DB_synth = $(call flow_results,$(1)_1250)/1_synth.odb
TARGET_DB_floorplan = $(call flow_results,$(1)_1250)/2_floorplan.odb
TARGET_DB_place = $(call flow_results,$(1)_1250)/3_place.odb
TARGET_DB_final = $(call flow_results,$(1)_1250)/6_final.odb
target_stages = synth floorplan place $(if $(filter 6_final,$(call layout_stage,$(1)_1250)),final)
TARGET_SDC_zsd_slice = $(SDC_zsd_slice_1250)
TARGET_SDC_stonefish_zsd = $(SDC_stonefish_zsd_1250)
endif
# The compact top's repair starts from its routed start, so its synthesis,
# floorplan and placement figures are the start's
ifeq ($(CHECK_LAYOUTS),1250_compact)
TARGET_DB_synth = $(call flow_results,$(1)_1250_compact)/1_synth.odb
TARGET_DB_floorplan = $(call flow_results,$(1)_1250_compact)/2_floorplan.odb
TARGET_DB_place = $(call flow_results,$(1)_1250_compact)/3_place.odb
TARGET_DB_final = $(abspath $(call final_results,$(1)_1250_compact))/6_final.odb
target_stages = synth floorplan place $(if $(filter 6_final,$(call layout_stage,$(1)_1250_compact)),final)
TARGET_SDC_zsd_slice = $(SDC_zsd_slice_1250_compact)
TARGET_SDC_stonefish_zsd = $(SDC_stonefish_zsd_1250_compact)
endif
ifeq ($(CHECK_LAYOUTS),1250_lp)
TARGET_DB_synth = $(call flow_results,$(1)_1250_lp)/1_synth.odb
TARGET_DB_floorplan = $(call flow_results,$(1)_1250_lp)/2_floorplan.odb
TARGET_DB_place = $(call flow_results,$(1)_1250_lp)/3_place.odb
TARGET_DB_final = $(call flow_results,$(1)_1250_lp)/6_final.odb
target_stages = synth floorplan place $(if $(filter 6_final,$(call layout_stage,$(1)_1250_lp)),final)
TARGET_SDC_zsd_slice = $(SDC_zsd_slice_1250_lp)
TARGET_SDC_stonefish_zsd = $(SDC_stonefish_zsd_1250_lp)
endif
TARGET_FIGURES = $(foreach level,$(CHECK_LEVELS),$(foreach stage,$(call target_stages,$(level)),$(CHECKS)/targets/$(level)_$(stage).txt))

# Bounds of the layouts that have their own. The compact outline starts the
# slice at 60% and not 50%, on a die near 2:1, and keeps the grades' channels.
TARGET_BOUNDS_1250_compact := --slice-start-utilization 58 62 --slice-die-ratio 1.9 2.1 --channel-max 12
TARGET_BOUNDS = $(TARGET_BOUNDS_$(CHECK_LAYOUTS))

# Memory clocks and SRAM power of the low-power slice
# The compact's bounds, and each of the 16 memory clock pins with its gate,
# measured on the routed slice, with the enable's activity in the sign-off
# run's workload. Each SRAM's power in that run is held to the
# specification's 3 mW floor. A sign-off file that is missing fails its
# rows, and the table is made again when one appears or changes.
LP_SIGNOFF = $(abspath $(BUILD)/signoff/zsd_slice_1250_lp)
LP_ACTIVITY = $(LP_SIGNOFF)/activity/activity.tcl
LP_POWER = $(LP_SIGNOFF)/power/instances.tsv
TARGET_BOUNDS_1250_lp = $(TARGET_BOUNDS_1250_compact) --memory-clock-pins 16 --activity $(LP_ACTIVITY) --power $(LP_POWER)
TARGET_INPUTS :=
ifeq ($(CHECK_LAYOUTS),1250_lp)
TARGET_MEMORY_FIGURES = $(if $(filter final,$(call target_stages,zsd_slice)),$(CHECKS)/targets/zsd_slice_memory_clocks.txt)
TARGET_FIGURES += $(TARGET_MEMORY_FIGURES)
TARGET_INPUTS = $(wildcard $(LP_ACTIVITY) $(LP_POWER))
endif

$(CHECKS)/targets/table.txt: $(TARGET_FIGURES) $(TARGET_INPUTS) scripts/targets.py
	@$(call keep_if_passed,$@,python3 scripts/targets.py $(TARGET_BOUNDS) $(TARGET_FIGURES))

# Spare cells
# The grade's routed levels against the floorplan's rule for spare groups,
# which the makefile gives with the levels' named logic
spare_env = DESIGN_DB=$(2) $(SPARE_ENV) SPARE_HALO=$(call spare_halo,$(1)) SPARE_NAMED="$(SPARE_NAMED_$(1))"

# The bench under two simulators
# Every run of the bench, under the project's simulator and under Verilator,
# which sign-off runs, on each RTL that a released level carries: the base,
# the changed slice's, the grade's (the changed slice's RTL at 800 ps), the
# metal revision's and the low-power one. Both start from the same sources,
# test, seed and period; the table of each set passes only when every run
# passes under both and prints the same lines.
BENCH_SIM = $(BUILD)/checks_bench_simulators
BENCH_SIM_SETS := base eco grade metal lp
BENCH_SIM_DESIGN_base := design.json
BENCH_SIM_DESIGN_eco = $(GRADE_SOURCE)/stonefish_zsd.json
BENCH_SIM_DESIGN_grade := designs/stonefish_zsd_1250.json
BENCH_SIM_DESIGN_metal = $(BUILD)/zsd_slice_1250_metal/source/stonefish_zsd_1250_metal.json
BENCH_SIM_DESIGN_lp = $(LP_SOURCE)/stonefish_zsd_1250_lp.json
BENCH_SIM_SOURCE_base :=
BENCH_SIM_SOURCE_eco = $(GRADE_SOURCE)/applied
BENCH_SIM_SOURCE_grade = $(GRADE_SOURCE)/applied
BENCH_SIM_SOURCE_metal = $(BUILD)/zsd_slice_1250_metal/source/applied
BENCH_SIM_SOURCE_lp = $(LP_SOURCE)/applied
BENCH_SIM_RUNS := workload latency core_reset ahb_reset regs steal zeros done_burst ring_full weight_load
BENCH_SIM_RUNS_base := $(BENCH_SIM_RUNS)
$(foreach set,eco grade metal lp,$(eval BENCH_SIM_RUNS_$(set) := $(BENCH_SIM_RUNS) threshold threshold_traffic))
BENCH_SIM_MODELS = $(CHECKS)/cells.v rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v
BENCH_SIM_COMPARE = python3 scripts/bench_simulators.py compare

include tools/checks.mk

# Bad inputs
# Each check must fail on its bad input in tests/cases/. A case passes when
# the check fails, and the check's output is kept as the case's result.
CASES := scan_broken_chains reset_lane_egress reset_spine_egress flat_missing_spef flat_wrong_spef \
  flat_missing_corner flat_setup_miss targets_bad_layout scan_sdf_hold scan_sdf_race budgets_reset_cut \
  scan_segment_extra
ifeq ($(CHECK_LAYOUTS),eco)
CASES := scan_eco_closed_slice flat_eco_closed_slice repair_chains_unnamed
endif
ifeq ($(CHECK_LAYOUTS),1250)
CASES := scan_1250_closed_slice flat_1250_closed_slice stitch_seven_chains spares_in_halo
endif
ifeq ($(CHECK_LAYOUTS),1250_metal)
CASES := flat_1250_metal_closed_slice masks_unreadable repair_chains_unnamed
endif
ifeq ($(CHECK_LAYOUTS),1250_compact)
CASES := targets_start_utilization targets_die_ratio targets_channel_width repair_chains_unnamed
endif
ifeq ($(CHECK_LAYOUTS),1250_lp)
CASES := scan_memory_clock_ungated targets_memory_compact_slice targets_memory_gate_far targets_sram_power_low \
  targets_power_missing targets_activity_unreadable
endif

# $(1) result file, $(2) the command that must fail
expect_failure = mkdir -p $(dir $(1)); \
  if $(2) > $(1).out 2>&1; then \
    cat $(1).out; echo "case $(notdir $(basename $(1))): the check passed on a bad input"; exit 1; \
  else \
    grep -E "FAIL|passed, [0-9]+ failed|cannot|^reset:|Error|No rule" $(1).out | tail -12; \
    echo "case $(notdir $(basename $(1))): the check failed, as it must"; mv $(1).out $(1); \
  fi

# The repair's record with one bridged flop left unnamed, so that its chain
# cannot be told
$(CHECKS)/cases/repair_chains_unnamed.txt: $(CLOSED_STITCH_LOG_stonefish_zsd) $(REPAIR_BUILD_stonefish_zsd)/repair/chains.txt \
  $(REPAIR_BUILD_stonefish_zsd)/repair/scan_netlist.log scripts/eco_chains.py
	mkdir -p $(CHECKS)/cases/repair_chains_unnamed
	awk '/chain bridged over/ && !dropped { dropped = 1; next } { print }' \
	  $(REPAIR_BUILD_stonefish_zsd)/repair/scan_netlist.log > $(CHECKS)/cases/repair_chains_unnamed/scan_netlist.log
	@$(call expect_failure,$@,python3 scripts/eco_chains.py --stitch $(CLOSED_STITCH_LOG_stonefish_zsd) \
	  --links $(REPAIR_BUILD_stonefish_zsd)/repair/chains.txt --changes $(CHECKS)/cases/repair_chains_unnamed/scan_netlist.log)

$(CHECKS)/cases/scan_broken_chains.txt: $(CHECKS)/cases/scan_broken_chains/zsd_slice.odb
	@$(call expect_failure,$@,$(CHECKS_MAKE) CHECKS=$(CHECKS)/cases/scan_broken_chains \
	  LAYOUT_DB_zsd_slice=$< LAYOUT_PARASITICS_zsd_slice=estimated $(CHECKS)/cases/scan_broken_chains/scan/zsd_slice.txt)

$(CHECKS)/cases/scan_sdf_%.txt: $(SCAN_SDF_INPUTS_zsd_slice)
	@$(call expect_failure,$@,$(CHECKS_MAKE) CHECKS=$(CHECKS)/cases/scan_sdf_$* SCAN_SDF_CASE=$* \
	  $(CHECKS)/cases/scan_sdf_$*/scan_sdf/zsd_slice.txt)

$(CHECKS)/cases/%/copy/rtl: tests/cases/%.patch $(RTL_stonefish_zsd)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -s -p1 -d $(@D) < $<

$(CHECKS)/cases/reset_%.txt: $(CHECKS)/cases/reset_%/copy/rtl
	@$(call expect_failure,$@,$(CHECKS_MAKE) CHECKS=$(CHECKS)/cases/reset_$* RESET_RTL=$(CHECKS)/cases/reset_$*/copy \
	  RESET_RUNS=rtl $(CHECKS)/cases/reset_$*/reset/rtl.txt)

flat_case = $(CHECKS_MAKE) CHECKS=$(CHECKS)/cases/$(1) FLAT_MODES=func FLAT_CORNERS=ss \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) $(2) $(CHECKS)/cases/$(1)/flat/summary.txt

$(CHECKS)/cases/flat_missing_spef.txt: $(FLAT_REPORTS)
	@$(call expect_failure,$@,$(call flat_case,flat_missing_spef,FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(CHECKS)/cases/flat_missing_spef/none.spef))

$(CHECKS)/cases/flat_wrong_spef.txt: $(FLAT_REPORTS)
	@$(call expect_failure,$@,$(call flat_case,flat_wrong_spef,FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_TOP_SPEF)))

$(CHECKS)/cases/flat_setup_miss.txt: $(FLAT_REPORTS) tests/cases/flat_setup_miss.sdc
	@$(call expect_failure,$@,$(call flat_case,flat_setup_miss,FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SDC_func=tests/cases/flat_setup_miss.sdc))

# Every report but the functional one at the slow corner, which alone is asked for
$(CHECKS)/cases/flat_missing_corner.txt: $(FLAT_REPORTS) scripts/flat_summary.py
	rm -rf $(CHECKS)/cases/flat_missing_corner
	mkdir -p $(CHECKS)/cases/flat_missing_corner
	cp $(filter-out %/func_ss.rpt,$(FLAT_REPORTS)) $(CHECKS)/cases/flat_missing_corner/
	@$(call expect_failure,$@,python3 scripts/flat_summary.py $(CHECKS)/cases/flat_missing_corner --modes func --corners ss)

# The closed top already misses other budgets, so this case passes only
# when the cut port's own rows fail
$(CHECKS)/cases/budgets_reset_cut.txt: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) \
  tests/cases/budgets_reset_cut.sdc
	@$(call expect_failure,$@,( $(CHECKS_MAKE) CHECKS=$(CHECKS)/cases/budgets_reset_cut BUDGET_SLICE_SDC=tests/cases/budgets_reset_cut.sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) $(CHECKS)/cases/budgets_reset_cut/budgets/table.txt; \
	  ! grep -E '^u_slice_[0-3] +rst_n +input +max .*FAIL$$' $(CHECKS)/cases/budgets_reset_cut/budgets/table.txt.out ))

# Spine segments that the closed top does not have, appended to its own
# stitch report. Its 32 slice chains must then come out short, and its eight
# spine chains still pass.
SEGMENT_CASE = $(CHECKS)/cases/scan_segment_extra
$(CHECKS)/cases/scan_segment_extra.txt: $(CHECKS)/scan/stonefish_zsd.log $(call stitch_logs,stonefish_zsd) \
  tests/cases/scan_segment_extra.log scripts/scan_check.py
	mkdir -p $(SEGMENT_CASE)
	cat $(STITCH_LOG_stonefish_zsd) tests/cases/scan_segment_extra.log > $(SEGMENT_CASE)/stitch.log
	@$(call expect_failure,$@,( python3 scripts/scan_check.py $< --add-segments \
	  $(subst :$(STITCH_LOG_stonefish_zsd),:$(SEGMENT_CASE)/stitch.log,$(call scan_stitch,stonefish_zsd)) > $(SEGMENT_CASE)/scan.txt; \
	  cat $(SEGMENT_CASE)/scan.txt; ! grep -qx '8 passed, 32 failed' $(SEGMENT_CASE)/scan.txt ))

# The sub-make reads $(1) in TARGET_DB_place as each level's name
$(CHECKS)/cases/targets_bad_layout.txt: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/cases/targets_bad_layout/$(level).odb)
	@$(call expect_failure,$@,$(CHECKS_MAKE) CHECKS=$(CHECKS)/cases/targets_bad_layout \
	  'TARGET_DB_place=$(CHECKS)/cases/targets_bad_layout/$$(1).odb' 'target_stages=synth floorplan place' \
	  $(CHECKS)/cases/targets_bad_layout/targets/table.txt)

# The scan and flat checks of the ECO and of the grade must refuse the closed
# slice, which lacks the seven threshold flops
CLOSED_SLICE_DB = $(call flow_results,zsd_slice)/6_final.odb

$(CHECKS)/cases/scan_%_closed_slice.txt: $(CLOSED_SLICE_DB)
	@$(call expect_failure,$@,$(CHECKS_MAKE) CHECK_LAYOUTS=$* CHECKS=$(CHECKS)/cases/scan_$*_closed_slice \
	  LAYOUT_DB_zsd_slice=$< $(CHECKS)/cases/scan_$*_closed_slice/scan/zsd_slice.txt)

$(CHECKS)/cases/flat_%_closed_slice.txt: $(CLOSED_SLICE_DB) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
	@$(call expect_failure,$@,$(CHECKS_MAKE) CHECK_LAYOUTS=$* CHECKS=$(CHECKS)/cases/flat_$*_closed_slice \
	  LAYOUT_DB_zsd_slice=$< FLAT_MODES=func FLAT_CORNERS=ss FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) $(CHECKS)/cases/flat_$*_closed_slice/flat/summary.txt)

# The grade top's scan stitch must stop on a slice stitch report with seven
# chains, where the slice has eight scan_out pins
$(CHECKS)/cases/stitch_seven_chains.txt: tests/cases/stitch_seven_chains.log tests/cases/stitch_slice_chains.tcl \
  flow/stonefish_zsd_1250/slice_chains.tcl
	@$(call expect_failure,$@,tclsh tests/cases/stitch_slice_chains.tcl $<)

# A spare group of the routed grade slice moved into a macro's halo
$(CHECKS)/cases/spares_in_halo.txt: $(CHECKS)/cases/spares_in_halo/zsd_slice.odb
	@$(call expect_failure,$@,$(CHECKS_MAKE) CHECK_LAYOUTS=1250 CHECKS=$(CHECKS)/cases/spares_in_halo \
	  LAYOUT_DB_zsd_slice=$< LAYOUT_PARASITICS_zsd_slice=extracted $(CHECKS)/cases/spares_in_halo/spares/zsd_slice.txt)

# The mask list must stop on a file that is no GDS
$(CHECKS)/cases/masks_unreadable.txt: tests/cases/masks_unreadable.gds scripts/mask_layers.py
	@$(call expect_failure,$@,$(PYTHON_EXE) scripts/mask_layers.py $< $<)

# The compact outline's bounds on the figures of the grade's placed levels,
# measured in a folder of their own. The grade slice starts at 50.8%, so its
# utilization must fail them. The other two cases each put a figure of
# tests/cases/ over the grade's, and pass only when that figure's row fails.
GRADE_TARGETS = $(CHECKS)/cases/grade_targets
GRADE_TARGET_STAGES = synth floorplan place
GRADE_TARGET_FIGURES = $(foreach level,$(CHECK_LEVELS),$(foreach stage,$(GRADE_TARGET_STAGES),$(GRADE_TARGETS)/targets/$(level)_$(stage).txt))

$(GRADE_TARGET_FIGURES) &: $(foreach level,$(CHECK_LEVELS),$(addprefix $(call flow_results,$(level)_1250)/,1_synth.odb 2_floorplan.odb 3_place.odb)) \
  scripts/measure_targets.tcl scripts/measure_clocks.tcl
	$(CHECKS_MAKE) CHECK_LAYOUTS=1250 CHECKS=$(GRADE_TARGETS) 'target_stages=$(GRADE_TARGET_STAGES)' $(GRADE_TARGET_FIGURES)

# $(1) case, $(2) figures put over the grade's, $(3) the row that must fail
compact_targets_case = mkdir -p $(CHECKS)/cases/$(1); \
  python3 scripts/targets.py $(TARGET_BOUNDS_1250_compact) $(GRADE_TARGET_FIGURES) $(2) > $(CHECKS)/cases/$(1)/table.txt; \
  cat $(CHECKS)/cases/$(1)/table.txt; ! grep -Eq '$(3)' $(CHECKS)/cases/$(1)/table.txt

$(CHECKS)/cases/targets_start_utilization.txt: $(GRADE_TARGET_FIGURES) scripts/targets.py
	@$(call expect_failure,$@,( $(call compact_targets_case,targets_start_utilization,,^utilization.* zsd_slice +synth .* 58 to 62% +FAIL$$) ))

$(CHECKS)/cases/targets_die_ratio.txt: $(GRADE_TARGET_FIGURES) tests/cases/targets_die_ratio.txt scripts/targets.py
	@$(call expect_failure,$@,( $(call compact_targets_case,targets_die_ratio,tests/cases/targets_die_ratio.txt,^slice die.* zsd_slice +place .* 1.9 to 2.1 +FAIL$$) ))

$(CHECKS)/cases/targets_channel_width.txt: $(GRADE_TARGET_FIGURES) tests/cases/targets_channel_width.txt scripts/targets.py
	@$(call expect_failure,$@,( $(call compact_targets_case,targets_channel_width,tests/cases/targets_channel_width.txt,^channel between the slices.* stonefish_zsd +place .* 0 to 12 um +FAIL$$) ))

# The low-power slice with each memory clock gate enabled by its port alone,
# without the scan_en term. Shift then opens the gates, and the case passes
# only when the watch on the SRAM clock pins stops the simulation.
UNGATED_CASE = $(CHECKS)/cases/scan_memory_clock_ungated
$(CHECKS)/cases/scan_memory_clock_ungated.txt: $(UNGATED_CASE)/zsd_slice.odb tests/scan_memory_clocks.sv
	rm -rf $(UNGATED_CASE)/scan
	@$(call expect_failure,$@,( $(CHECKS_MAKE) CHECKS=$(UNGATED_CASE) LAYOUT_DB_zsd_slice=$< LAYOUT_PARASITICS_zsd_slice=estimated \
	  $(UNGATED_CASE)/scan/zsd_slice.txt; ! grep -Eq '^ERROR: .*memory clock .* rose at' $(UNGATED_CASE)/scan/zsd_slice.log.tmp ))

# The low-power bounds on the level's own figures and sign-off files, with a
# bad input put over them. The compact slice's SRAM clock pins are driven by
# lead buffers from the ungated tree, and the other inputs stand in
# tests/cases/. Each case passes only when its own rows fail.
LP_CASE_INPUTS = $(TARGET_FIGURES) $(CHECKS)/targets/zsd_slice_memory_clocks.txt $(LP_ACTIVITY) $(LP_POWER) scripts/targets.py

# $(1) case, $(2) options, $(3) figures put over the level's, $(4) the row that must fail
lp_targets_case = mkdir -p $(CHECKS)/cases/$(1); \
  python3 scripts/targets.py $(TARGET_BOUNDS_1250_lp) $(2) $(TARGET_FIGURES) $(3) > $(CHECKS)/cases/$(1)/table.txt; \
  cat $(CHECKS)/cases/$(1)/table.txt; ! grep -Eq '$(4)' $(CHECKS)/cases/$(1)/table.txt

$(CHECKS)/cases/targets_memory_compact_slice.txt: $(LP_CASE_INPUTS) $(CHECKS)/cases/targets_memory_compact_slice/memory_clocks.txt
	@$(call expect_failure,$@,( $(call lp_targets_case,targets_memory_compact_slice,,$(CHECKS)/cases/targets_memory_compact_slice/memory_clocks.txt,^memory clock g_lane\[0\]\.u_lane\.u_weight_bank\.u_macro/clk +zsd_slice +final +BUF.* not a clock gate .*FAIL$$) ))

$(CHECKS)/cases/targets_memory_gate_far.txt: $(LP_CASE_INPUTS) tests/cases/targets_memory_gate_far.txt
	@$(call expect_failure,$@,( $(call lp_targets_case,targets_memory_gate_far,,tests/cases/targets_memory_gate_far.txt,^memory clock g_lane\[3\]\.u_lane\.u_weight_bank\.u_macro/clk +zsd_slice +final +ICG.* at 24\.0 um.* FAIL$$) ))

$(CHECKS)/cases/targets_sram_power_low.txt: $(LP_CASE_INPUTS) tests/cases/targets_sram_power_low.tsv
	@$(call expect_failure,$@,( $(call lp_targets_case,targets_sram_power_low,--power tests/cases/targets_sram_power_low.tsv,,^SRAM power g_lane\[5\]\.u_lane\.u_weight_bank\.u_macro +zsd_slice +signoff +2\.95 mW +at least 3 mW +FAIL$$) ))

$(CHECKS)/cases/targets_power_missing.txt: $(LP_CASE_INPUTS)
	@$(call expect_failure,$@,( $(call lp_targets_case,targets_power_missing,--power $(CHECKS)/cases/targets_power_missing/none.tsv,,^SRAM power +zsd_slice +signoff +cannot be read: no power report .*/none\.tsv +FAIL$$) ))

$(CHECKS)/cases/targets_activity_unreadable.txt: $(LP_CASE_INPUTS) tests/cases/targets_activity_unreadable.tcl
	@$(call expect_failure,$@,( $(call lp_targets_case,targets_activity_unreadable,--activity tests/cases/targets_activity_unreadable.tcl,,^memory clock .*targets_activity_unreadable\.tcl:2: line not understood.* FAIL$$) ))

# A check whose inputs from the flow are missing cannot run. With the
# makefile's .SECONDARY, make would take an older result instead.
# $(1) files
require = for file in $(1); do test -f $$file || { echo "check cannot run: no $$file"; exit 1; }; done

.PHONY: check-scan check-scan-sdf check-reset check-flat check-targets check-budgets check-spares check-cases
check-scan: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/scan/$(level).txt)
	@$(call require,$(foreach level,$(CHECK_LEVELS),$(LAYOUT_DB_$(level)) $(STITCH_LOG_$(level))))
	@for result in $^; do echo "scan check of $$(basename $$result .txt)"; cat $$result; done
check-scan-sdf: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/scan_sdf/$(level).txt)
	@$(call require,$(foreach level,$(CHECK_LEVELS),$(SCAN_SDF_INPUTS_$(level)) $(STITCH_LOG_$(level))))
	@for result in $^; do echo "timed scan check of $$(basename $$result .txt)"; cat $$result; done
check-reset: $(foreach run,$(RESET_RUNS),$(CHECKS)/reset/$(run).txt)
	@$(call require,$(foreach run,$(RESET_RUNS),$(RESET_FILES_$(run))))
	@cat $^
check-flat: $(CHECKS)/flat/summary.txt
	@$(call require,$(foreach level,$(CHECK_LEVELS),$(LAYOUT_DB_$(level))))
	@cat $^
check-targets: $(CHECKS)/targets/table.txt
	@$(call require,$(foreach level,$(CHECK_LEVELS),$(foreach stage,$(call target_stages,$(level)),$(call TARGET_DB_$(stage),$(level)))))
	@cat $^
check-budgets: $(CHECKS)/budgets/table.txt
	@$(call require,$(foreach level,$(CHECK_LEVELS),$(LAYOUT_DB_$(level))))
	@cat $^
check-spares: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/spares/$(level).txt)
	@$(call require,$(foreach level,$(CHECK_LEVELS),$(LAYOUT_DB_$(level))))
	@cat $^
check-cases: $(foreach case,$(CASES),$(CHECKS)/cases/$(case).txt)
	@echo "$(words $(CASES)) passed, 0 failed"

# Runs of several checks
# Every check runs even when one before it has failed, and the run ends with
# a line per check and fails if any of them failed.
# $(1) layouts, $(2) checks
CHECK_TARGETS := check-scan check-scan-sdf check-reset check-flat check-targets check-budgets
ECO_CHECK_TARGETS := $(filter-out check-scan-sdf,$(CHECK_TARGETS))
run_checks = summary=""; failed=0; total=0; \
  for layouts in $(1); do \
    for check in $(2); do \
      total=$$((total + 1)); \
      if $(CHECKS_MAKE) CHECK_LAYOUTS=$$layouts $$check; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
      summary="$$summary$$result $$check, $$layouts layouts|"; \
    done; \
  done; \
  echo "$$summary" | tr '|' '\n' | sed '/^$$/d'; \
  echo "$$((total - failed)) passed, $$failed failed"; \
  test $$failed -eq 0

# The same checks and their own cases on the ECO layouts and on the grade's
.PHONY: check-eco check-eco-cases check-1250 check-1250-cases
check-eco:
	@$(call run_checks,eco,$(ECO_CHECK_TARGETS))
check-eco-cases:
	@$(CHECKS_MAKE) CHECK_LAYOUTS=eco check-cases
check-1250:
	@$(call run_checks,1250,$(CHECK_TARGETS) check-spares)
check-1250-cases:
	@$(CHECKS_MAKE) CHECK_LAYOUTS=1250 check-cases

# The grade's metal revision: scan, flat timing and the slice budgets
.PHONY: check-1250-metal check-1250-metal-cases
check-1250-metal:
	@$(call run_checks,1250_metal,check-scan check-flat check-budgets)
check-1250-metal-cases:
	@$(CHECKS_MAKE) CHECK_LAYOUTS=1250_metal check-cases

# The grade's checks on its compact outline
.PHONY: check-compact check-compact-cases
check-compact:
	@$(call run_checks,1250_compact,$(CHECK_TARGETS) check-spares)
check-compact-cases:
	@$(CHECKS_MAKE) CHECK_LAYOUTS=1250_compact check-cases

# The compact's checks on the low-power levels, with their memory clocks,
# the memory gates' assertion on the RTL and the proof of the top's compaction
# survivor
.PHONY: check-lp check-lp-cases
check-lp:
	@$(call run_checks,1250_lp,$(CHECK_TARGETS) check-spares check-lp-gates check-mutant-proofs)
check-lp-cases:
	@$(call run_checks,1250_lp,check-cases check-lp-gates-case check-power-split-case check-mutant-proofs-case)

# Memory clock gates on the RTL
# The low-power RTL runs the bench, with tests/memory_gates_bind.sv bound into
# every SRAM wrapper, at the grade's period, once for each test that its design
# description lists. Each gate must clock its SRAM in exactly the cycles in
# which the port's enable is high.
LP_GATES = $(BUILD)/checks_1250_lp/gates
LP_GATE_SOURCE = $(LP_SOURCE)
LP_GATE_DESIGN = $(LP_GATE_SOURCE)/stonefish_zsd_1250_lp.json
LP_GATE_PERIOD := 0.8
LP_GATE_TESTS := workload latency core_reset ahb_reset regs steal zeros done_burst ring_full weight_load threshold \
  threshold_traffic
# Four slices, each with four write, four read and eight weight bank gates
LP_GATE_PINS := wclk=16 rclk=16 clk=32
# The gates take the port enables themselves, so no extra open cycle is allowed
LP_GATE_EXTRA_LIMIT := 0
LP_GATE_CELLS := $(BUILD)/checks_1250_lp/gates/cells.v
LP_GATE_MODELS = rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v $(LP_GATE_CELLS) tests/memory_gates_bind.sv
LP_GATE_LOGS = $(foreach test,$(LP_GATE_TESTS),$(LP_GATES)/$(test).log)
LP_GATE_TABLE = python3 scripts/memory_gates.py table --period $(LP_GATE_PERIOD) $(addprefix --pin ,$(LP_GATE_PINS)) \
  --extra-limit $(LP_GATE_EXTRA_LIMIT)

$(LP_GATE_CELLS): scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

$(LP_GATES)/bench.f: $(LP_GATE_SOURCE)/applied $(LP_GATE_MODELS) scripts/memory_gates.py
	mkdir -p $(@D)
	python3 scripts/memory_gates.py files $(LP_GATE_DESIGN) --moved $(LP_SOURCE) $(LP_GATE_SOURCE) \
	  --add $(LP_GATE_MODELS) > $@.tmp
	mv $@.tmp $@

# The simulator's exit status ends the log
$(LP_GATE_LOGS): $(LP_GATES)/%.log: $(LP_GATES)/bench.f
	$(call memory_gate_sim,$<,$*,$(LP_GATE_PERIOD)) > $@.tmp 2>&1; echo "simulator exit $$?" >> $@.tmp
	mv $@.tmp $@

$(LP_GATES)/%.txt: $(LP_GATES)/%.log scripts/memory_gates.py
	@$(call keep_if_passed,$@,$(LP_GATE_TABLE) --gates $<)

$(LP_GATES)/summary.txt: $(LP_GATE_LOGS) scripts/memory_gates.py
	@$(call keep_if_passed,$@,$(LP_GATE_TABLE) --all-tests-of $(LP_GATE_DESIGN) $(LP_GATE_LOGS))

# Bank 1's read gate in every slice a cycle late, on a copy of the low-power
# source. The case passes only when those read gates fail with missed reads.
LP_GATE_CASE = $(LP_GATES)/cases/lp_read_gate_miss

$(LP_GATE_CASE)/source/applied: $(LP_SOURCE)/applied tests/cases/lp_read_gate_miss.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $(LP_SOURCE)/stonefish_zsd_1250_lp.json $(@D)/
	patch -s -p1 -d $(@D) < tests/cases/lp_read_gate_miss.patch
	touch $@

$(LP_GATES)/cases/lp_read_gate_miss.txt: $(LP_GATE_CASE)/source/applied $(LP_GATE_CELLS)
	@$(call expect_failure,$@,( $(CHECKS_MAKE) LP_GATES=$(LP_GATE_CASE) LP_GATE_SOURCE=$(LP_GATE_CASE)/source \
	  LP_GATE_TESTS=workload $(LP_GATE_CASE)/workload.txt; \
	  ! grep -Eq '^u_slice_[0-3]\.g_entry_bank\[1\]\.u_entry_bank\.u_read_gate +rclk .*FAIL: [0-9]+ missed' \
	  $(LP_GATE_CASE)/workload.txt.out ))

# The workload's log with its verdict turned into a bench failure. Every gate
# still passes, so only the bench's own verdict can fail the table.
$(LP_GATES)/cases/bench_verdict_fail.txt: $(LP_GATES)/workload.log scripts/memory_gates.py
	mkdir -p $(@D)/bench_verdict_fail
	sed 's/^BENCH PASS$$/BENCH FAIL: workload with 1 failed checks/' $< > $(@D)/bench_verdict_fail/workload.log
	@$(call expect_failure,$@,( $(LP_GATE_TABLE) --gates $(@D)/bench_verdict_fail/workload.log \
	  > $@.table 2>&1; result=$$?; cat $@.table; test $$result -eq 0 || ! grep -q 'the bench failed' $@.table ))

# Survivor 4 of the low-power top's mutant draw, and its case
.PHONY: check-mutant-proofs check-mutant-proofs-case edge-order-case
check-mutant-proofs: $(PROOFS)/compact_distance_unread.txt
check-mutant-proofs-case: $(PROOFS)/cases/compact_distance_read.txt
$(PROOFS)/cases/compact_distance_read.txt: $(PROOFS)/compact_distance_read/in/mutant.sv
	@$(call expect_failure,$@,$(CHECKS_MAKE) $(PROOFS)/compact_distance_read.txt)

.PHONY: check-lp-gates check-lp-gates-case
check-lp-gates: $(LP_GATES)/summary.txt $(foreach test,$(LP_GATE_TESTS),$(LP_GATES)/$(test).txt)
	@cat $(LP_GATES)/summary.txt $(LP_GATES)/workload.txt
check-lp-gates-case: $(LP_GATES)/cases/lp_read_gate_miss.txt $(LP_GATES)/cases/bench_verdict_fail.txt

# Power split of the low-power slice against the compact one, from their
# sign-off power reports
POWER_SPLIT_BASE = $(BUILD)/signoff/zsd_slice_1250_compact/power/instances.tsv
POWER_SPLIT_LP = $(BUILD)/signoff/zsd_slice_1250_lp/power/instances.tsv
POWER_SPLIT_GATES := 16

$(BUILD)/checks_1250_lp/power_split.txt: $(wildcard $(POWER_SPLIT_BASE) $(POWER_SPLIT_LP)) scripts/power_split.py
	@$(call require,$(POWER_SPLIT_BASE) $(POWER_SPLIT_LP))
	mkdir -p $(@D)
	@$(call keep_if_passed,$@,python3 scripts/power_split.py $(POWER_SPLIT_BASE) $(POWER_SPLIT_LP) \
	  --memory-gates $(POWER_SPLIT_GATES))

# A report without SRAM rows, against the compact slice's own
$(BUILD)/checks_1250_lp/cases/power_split_no_macros.txt: $(wildcard $(POWER_SPLIT_BASE)) \
  tests/cases/power_split_no_macros.tsv scripts/power_split.py
	@$(call require,$(POWER_SPLIT_BASE))
	@$(call expect_failure,$@,( python3 scripts/power_split.py $(POWER_SPLIT_BASE) tests/cases/power_split_no_macros.tsv \
	  > $@.split 2>&1; result=$$?; cat $@.split; test $$result -eq 0 || ! grep -q 'no SRAM rows' $@.split ))

.PHONY: power-split-lp check-power-split-case
power-split-lp: $(BUILD)/checks_1250_lp/power_split.txt
	@cat $<
check-power-split-case: $(BUILD)/checks_1250_lp/cases/power_split_no_macros.txt



define bench_sim_rules
$(BENCH_SIM)/$(1)/bench.f: $(BENCH_SIM_SOURCE_$(1)) $(BENCH_SIM_MODELS) scripts/memory_gates.py
	mkdir -p $$(@D)
	python3 scripts/memory_gates.py files $(BENCH_SIM_DESIGN_$(1)) --add $(BENCH_SIM_MODELS) > $$@.tmp
	mv $$@.tmp $$@

$(BENCH_SIM)/$(1)/period.txt: $(BENCH_SIM_SOURCE_$(1)) scripts/bench_simulators.py
	mkdir -p $$(@D)
	python3 scripts/bench_simulators.py period $(BENCH_SIM_DESIGN_$(1)) > $$@.tmp
	mv $$@.tmp $$@

$(BENCH_SIM)/$(1).txt: $(foreach run,$(BENCH_SIM_RUNS_$(1)),$(BENCH_SIM)/$(1)/$(run).poppy.log \
  $(BENCH_SIM)/$(1)/$(run).verilator.log) scripts/bench_simulators.py
	@$$(call keep_if_passed,$$@,$(BENCH_SIM_COMPARE) $(BENCH_SIM_DESIGN_$(1)) $(BENCH_SIM)/$(1) --name $(1))
endef
$(foreach set,$(BENCH_SIM_SETS),$(eval $(call bench_sim_rules,$(set))))

# The low-power threshold run's Verilator log with its signature changed by
# one digit: the bench still passes there, so only the comparison can fail it
BENCH_SIM_CASE = $(BENCH_SIM)/cases/signature_differs
$(BENCH_SIM)/cases/signature_differs.txt: $(foreach run,$(BENCH_SIM_RUNS_lp),$(BENCH_SIM)/lp/$(run).poppy.log \
  $(BENCH_SIM)/lp/$(run).verilator.log) scripts/bench_simulators.py
	rm -rf $(BENCH_SIM_CASE)
	mkdir -p $(BENCH_SIM_CASE)
	cp $(BENCH_SIM)/lp/*.log $(BENCH_SIM_CASE)/
	sed -i '0,/signature /s/\(signature [0-9a-f]*\)[0-9a-f]$$/\1x/' $(BENCH_SIM_CASE)/threshold.verilator.log
	! cmp -s $(BENCH_SIM)/lp/threshold.verilator.log $(BENCH_SIM_CASE)/threshold.verilator.log
	@$(call expect_failure,$@,$(BENCH_SIM_COMPARE) $(BENCH_SIM_DESIGN_lp) $(BENCH_SIM_CASE) --name signature_differs)

.PHONY: check-bench-simulators check-bench-simulators-case
check-bench-simulators: $(foreach set,$(BENCH_SIM_SETS),$(BENCH_SIM)/$(set).txt)
	@cat $^
check-bench-simulators-case: $(BENCH_SIM)/cases/signature_differs.txt

endif
