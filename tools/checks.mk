# Rules of the project's own checks that run laypnr and poppy, included by checks.mk

# Netlist and parasitics of each level's latest layout
define check_layout_rules
$(CHECKS)/$(1)/netlist.v $(CHECKS)/$(1)/parasitics.spef &: $(LAYOUT_DB_$(1)) $(LAYOUT_LIBS_$(1)) scripts/layout_netlist.tcl
	mkdir -p $(CHECKS)/$(1)
	LIB_FILES="$(LAYOUT_LIBS_$(1))" DESIGN_DB=$(LAYOUT_DB_$(1)) NETLIST=$(CHECKS)/$(1)/netlist.v \
	  SPEF=$(CHECKS)/$(1)/parasitics.spef PARASITICS=$(LAYOUT_PARASITICS_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/layout_netlist.tcl \
	  > $(CHECKS)/$(1)/netlist.log 2>&1 || { tail $(CHECKS)/$(1)/netlist.log; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_layout_rules,$(level))))

# Scan shift simulation, four-state with the kit's cell models and no delays
define check_scan_rules
$(CHECKS)/scan/$(1).log: $(CHECKS)/scan/$(1).f $(CHECKS)/scan/$(1).cycles
	$(CHECK_TIMEOUT) $(POPPY) sim -f $(CHECKS)/scan/$(1).f --top $(SCAN_BENCH_$(1)) -nospecify --threads $(CHECK_THREADS) \
	  +cycles=$$$$(cat $(CHECKS)/scan/$(1).cycles) > $$@.tmp 2>&1 || { tail $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_scan_rules,$(level))))

# Shift-mode SDF at the fast corner, from the slice's routed database and from
# both levels' netlists for the top
SCAN_SDF_ENV_zsd_slice = DESIGN_DB=$(SCAN_SDF_DB_zsd_slice) SPEF=$(SCAN_SDF_SPEF_zsd_slice)
SCAN_SDF_ENV_stonefish_zsd = TOP_NETLIST=$(CHECKS)/stonefish_zsd/netlist.v SLICE_NETLIST=$(CHECKS)/zsd_slice/netlist.v \
  SPEF=$(SCAN_SDF_SPEF_stonefish_zsd) SLICE_SPEF=$(SCAN_SDF_SPEF_zsd_slice)

# Timed scan shift with the SDF's minimum delays. poppy's summary must show
# every cell and wire of the SDF placed, and its report of timing checks
# becomes a plain list of violations.
define check_scan_sdf_rules
$(CHECKS)/scan_sdf/$(1).sdf: $(SCAN_SDF_INPUTS_$(1)) $(SHIFT_SDC_$(1)) scripts/scan_sdf.tcl
	mkdir -p $$(@D)
	LIB_FILES="$(FAST_LIBS)" $(SCAN_SDF_ENV_$(1)) SDC=$(SHIFT_SDC_$(1)) SDF=$$@ \
	  $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/scan_sdf.tcl \
	  > $(CHECKS)/scan_sdf/$(1)_sdf.log 2>&1 || { tail $(CHECKS)/scan_sdf/$(1)_sdf.log; exit 1; }

$(CHECKS)/scan_sdf/$(1).log $(CHECKS)/scan_sdf/$(1).violations &: $(CHECKS)/scan/$(1).f $(CHECKS)/scan/$(1).cycles $(CHECKS)/scan_sdf/$(1)_shift.sdf
	rm -f $(CHECKS)/scan_sdf/$(1).tchk
	$(CHECK_TIMEOUT) $(POPPY) sim -f $(CHECKS)/scan/$(1).f --top $(SCAN_BENCH_$(1)) --threads $(CHECK_THREADS) \
	  --timescale-override 1ns/1ps -sdf min:$(SCAN_BENCH_$(1)).dut=$(CHECKS)/scan_sdf/$(1)_shift.sdf \
	  -neg_tchk -tchk_xgen -tchk_report $(CHECKS)/scan_sdf/$(1).tchk \
	  +cycles=$$$$(cat $(CHECKS)/scan/$(1).cycles) > $(CHECKS)/scan_sdf/$(1).log.tmp 2>&1 \
	  || { tail $(CHECKS)/scan_sdf/$(1).log.tmp; exit 1; }
	@grep -E '^\[sdf\] .* cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); .*, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\3 applied\);.* skipped constructs 0; parse errors 0;' \
	  $(CHECKS)/scan_sdf/$(1).log.tmp > /dev/null \
	  || { grep '^\[sdf\]' $(CHECKS)/scan_sdf/$(1).log.tmp; echo "timed scan $(1): the SDF was not placed in full"; exit 1; }
	@grep -E '^\[tchk\] timing checks \(notifier x-injection ON' $(CHECKS)/scan_sdf/$(1).log.tmp > /dev/null \
	  || { echo "timed scan $(1): timing checks were not on"; exit 1; }
	@head -1 $(CHECKS)/scan_sdf/$(1).tchk | grep -E '^t	instance	cell	check' > /dev/null \
	  || { echo "timed scan $(1): no report of timing checks"; exit 1; }
	tail -n +2 $(CHECKS)/scan_sdf/$(1).tchk > $(CHECKS)/scan_sdf/$(1).violations
	mv $(CHECKS)/scan_sdf/$(1).log.tmp $(CHECKS)/scan_sdf/$(1).log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_scan_sdf_rules,$(level))))

# Reset simulation; poppy exits 1 on the bench's $error
$(CHECKS)/reset/%.log: $(CHECKS)/reset/%.f
	$(CHECK_TIMEOUT) $(POPPY) sim -f $< --top reset_top_tb -nospecify --threads $(CHECK_THREADS) > $@.tmp 2>&1 \
	  || { grep -E "^reset|passed|ERROR|rror" $@.tmp | head -30; exit 1; }
	mv $@.tmp $@

# Flat timing in one mode and corner
define check_flat_rules
$(CHECKS)/flat/$(1)_$(2).rpt: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_SDC_$(1)) scripts/flat_timing.tcl
	mkdir -p $$(@D)
	LIB_FILES="$(FLAT_LIBS_$(2))" FLAT_MODE=$(1) FLAT_CORNER=$(2) SDC=$(FLAT_SDC_$(1)) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  CLOCK_TREE=$(LAYOUT_CLOCK_TREE_stonefish_zsd) PARASITICS="$(FLAT_PARASITICS)" FLAT_LOGIC="$(FLAT_LOGIC)" \
	  $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $$@.tmp 2>&1 \
	  || { tail -20 $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call check_flat_rules,$(mode),$(corner)))))

# Slice port budgets: the slice alone with its own SDC, then both levels flat
$(CHECKS)/budgets/slice_ports.txt: $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(BUDGET_SLICE_SDC) scripts/slice_ports.tcl
	mkdir -p $(@D)
	LIB_FILES="$(SLOW_LIBS)" SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) SDC=$(BUDGET_SLICE_SDC) \
	  BUDGET_SDC=$(@D)/slice.sdc PORT_TABLE=$@.tmp \
	  $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/slice_ports.tcl > $(@D)/slice_ports.log 2>&1 \
	  || { tail $(@D)/slice_ports.log; exit 1; }
	mv $@.tmp $@

$(CHECKS)/budgets/flat.rpt: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) $(BUDGET_TOP_SDC) \
  $(CHECKS)/budgets/slice_ports.txt scripts/slice_budgets.tcl
	mkdir -p $(@D)
	LIB_FILES="$(SLOW_LIBS)" SDC=$(BUDGET_TOP_SDC) PORT_TABLE=$(CHECKS)/budgets/slice_ports.txt \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/slice_budgets.tcl > $@.tmp 2>&1 \
	  || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

# Figures of one level at one stage
define check_target_rules
$(CHECKS)/targets/$(1)_$(2).txt: $(call TARGET_DB_$(2),$(1)) scripts/measure_targets.tcl scripts/measure_clocks.tcl \
  $(if $(filter final,$(2)),$(CHECKS)/$(1)/parasitics.spef)
	mkdir -p $$(@D)
	LIB_FILES="$(LAYOUT_LIBS_$(1))" LEVEL=$(1) STAGE=$(2) DESIGN_DB=$(call TARGET_DB_$(2),$(1)) \
	  CLOCK_TREE=$(if $(filter final,$(2)),1,0) SDC=$(TARGET_SDC_$(1)) SPEF=$(CHECKS)/$(1)/parasitics.spef \
	  $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/measure_targets.tcl > $$@.tmp 2>&1 \
	  || { tail $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach level,$(CHECK_LEVELS),$(foreach stage,$(call target_stages,$(level)),$(eval $(call check_target_rules,$(level),$(stage)))))

# Bad layouts for the cases, made on copies of the placed databases
$(CHECKS)/cases/scan_broken_chains/zsd_slice.odb: $(call flow_results,zsd_slice)/3_place.odb tests/cases/scan_broken_chains.tcl
	mkdir -p $(@D)
	DESIGN_DB=$< BAD_DB=$@ $(LAYPNR) -exit tests/cases/scan_broken_chains.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

define check_case_layout_rules
$(CHECKS)/cases/targets_bad_layout/$(1).odb: $(call flow_results,$(1))/3_place.odb tests/cases/targets_bad_layout.tcl
	mkdir -p $$(@D)
	DESIGN_DB=$$< BAD_DB=$$@ $(LAYPNR) -exit tests/cases/targets_bad_layout.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_case_layout_rules,$(level))))

# Spare groups of a routed level
define check_spare_rules
$(CHECKS)/spares/$(1).txt: $(LAYOUT_DB_$(1)) scripts/spare_check.tcl
	@test "$(LAYOUT_PARASITICS_$(1))" = extracted || { echo "spare check $(1): the level must be routed"; exit 1; }
	mkdir -p $$(@D)
	$(call spare_env,$(1),$(LAYOUT_DB_$(1))) $(CHECK_TIMEOUT) $(LAYPNR) -exit scripts/spare_check.tcl > $(CHECKS)/spares/$(1).log 2>&1; \
	  result=$$$$?; sed -n '/^spare groups of/,$$$$p' $(CHECKS)/spares/$(1).log > $$@.out; \
	  if [ $$$$result -eq 0 ] && grep -Eq '^spare result: [0-9]+ checks, 0 faults$$$$' $$@.out; then mv $$@.out $$@; \
	  else cat $$@.out; tail -3 $(CHECKS)/spares/$(1).log; exit 1; fi
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_spare_rules,$(level))))

# A spare group moved into a macro's halo, on a copy of the routed grade slice
$(CHECKS)/cases/spares_in_halo/zsd_slice.odb: $(call flow_results,zsd_slice_1250)/6_final.odb tests/cases/spares_in_halo.tcl
	mkdir -p $(@D)
	DESIGN_DB=$< BAD_DB=$@ $(LAYPNR) -exit tests/cases/spares_in_halo.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# Bench run with the memory gate checks bound in. poppy exits 1 on a failed
# check, so the log is kept whatever the exit and the gate table judges it.
# $(1) file list, $(2) bench test, $(3) clk period in ns
memory_gate_sim = $(CHECK_TIMEOUT) $(POPPY) sim -f $(1) --top stonefish_zsd_tb -nospecify --threads $(CHECK_THREADS) \
  +test=$(2) +period_ns=$(3)

# Memory clock pins of the routed low-power slice, and of the routed compact
# slice for a bad case
ifeq ($(CHECK_LAYOUTS),1250_lp)
define check_memory_clock_rules
$(1): $(2) scripts/measure_memory_clocks.tcl
	mkdir -p $$(@D)
	LEVEL=zsd_slice STAGE=final DESIGN_DB=$(2) \
	  $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/measure_memory_clocks.tcl > $$@.tmp 2>&1 \
	  || { tail $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef
$(eval $(call check_memory_clock_rules,$(CHECKS)/targets/zsd_slice_memory_clocks.txt,$(call TARGET_DB_final,zsd_slice)))
$(eval $(call check_memory_clock_rules,$(CHECKS)/cases/targets_memory_compact_slice/memory_clocks.txt,$(call flow_results,zsd_slice_1250_compact)/6_final.odb))

# Memory clock gates enabled without scan_en, on a copy of the latest slice
$(CHECKS)/cases/scan_memory_clock_ungated/zsd_slice.odb: $(LAYOUT_DB_zsd_slice) tests/cases/scan_memory_clock_ungated.tcl
	mkdir -p $(@D)
	DESIGN_DB=$< BAD_DB=$@ $(LAYPNR) -exit tests/cases/scan_memory_clock_ungated.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
endif
