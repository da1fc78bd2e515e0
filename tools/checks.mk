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

# Mutant proofs of the compaction crossbar. The survivor's copy and the
# module as written are both read by Yosys and written as plain Verilog, and
# eqcheck must prove them equal for every input.
# $(1) proof name, $(2) mutate_compact.py arguments
define compact_proof_rules
$(PROOFS)/$(1)/in/mutant.sv: $(LP_SOURCE)/applied scripts/mutate_compact.py
	python3 scripts/mutate_compact.py $(LP_SOURCE)/rtl/zsd_compact.sv $(2) --out $$(@D)

$(PROOFS)/$(1).txt: $(PROOFS)/$(1)/in/mutant.sv
	for design in golden mutant; do \
	  yosys -q -p "read_slang $(PROOFS)/$(1)/in/$$$$design.sv --top zsd_compact; proc; techmap; \
	    write_verilog -noattr $(PROOFS)/$(1)/in/$$$$design.v" || exit 1; \
	done
	cd $$(realpath $(PROOFS)/$(1)) && $(CHECK_TIMEOUT) $(EQCHECK) in/golden.v in/mutant.v --top zsd_compact \
	  --threads 2 --wall 600 --report report.json --log eqcheck.log > result.txt 2>&1; \
	  result=$$$$?; cat result.txt; echo "equivalence exit $$$$result"; \
	  test $$$$result -eq 0 && grep -q '^EQUIVALENT' result.txt
	cp $(PROOFS)/$(1)/result.txt $$@
endef
$(eval $(call compact_proof_rules,compact_distance_unread,--step 2 --channel 10 --bit 2))
$(eval $(call compact_proof_rules,compact_distance_read,--step 2 --channel 10 --bit 3))

# The bench's ordering race in a few lines, under the project's simulator and
# under Verilator, which sign-off runs. Both are printed, and nothing is judged.
EDGE_ORDER_CASE := $(BUILD)/checks_proofs/edge_order_case
edge-order-case: tests/cases/edge_order_case.sv
	mkdir -p $(EDGE_ORDER_CASE)
	@echo "project's simulator:"
	@$(POPPY) sim tests/cases/edge_order_case.sv --top edge_order_case 2>&1 | grep '^row'
	@$(POPPY) sim tests/cases/edge_order_case.sv --top edge_order_case +edge_done 2>&1 | grep '^row'
	@verilator --binary --timing -Wno-fatal tests/cases/edge_order_case.sv --top-module edge_order_case \
	  --Mdir $(EDGE_ORDER_CASE) -o edge_order_case > $(EDGE_ORDER_CASE)/build.log 2>&1 || { tail $(EDGE_ORDER_CASE)/build.log; exit 1; }
	@echo "Verilator:"
	@$(EDGE_ORDER_CASE)/edge_order_case | grep '^row'
	@$(EDGE_ORDER_CASE)/edge_order_case +edge_done | grep '^row'

# The bench under both simulators (checks.mk, check-bench-simulators). Each
# log ends with the simulator's exit status. Verilator builds the bench once
# for each set, with the timescale that the design description gives.
define bench_sim_tool_rules
$(BENCH_SIM)/$(1)/%.poppy.log: $(BENCH_SIM)/$(1)/bench.f $(BENCH_SIM)/$(1)/period.txt
	$(CHECK_TIMEOUT) $(POPPY) sim -f $$< --top stonefish_zsd_tb -nospecify --threads $(CHECK_THREADS) \
	  +test=$$* +period_ns=$$$$(cat $(BENCH_SIM)/$(1)/period.txt) > $$@.tmp 2>&1; echo "simulator exit $$$$?" >> $$@.tmp
	mv $$@.tmp $$@

$(BENCH_SIM)/$(1)/verilator/bench: $(BENCH_SIM)/$(1)/bench.f
	rm -rf $$(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module stonefish_zsd_tb \
	  -f $$< -j $(CHECK_THREADS) --Mdir $$(@D) -o bench > $(BENCH_SIM)/$(1)/verilator.log 2>&1 \
	  || { tail $(BENCH_SIM)/$(1)/verilator.log; exit 1; }

$(BENCH_SIM)/$(1)/%.verilator.log: $(BENCH_SIM)/$(1)/verilator/bench $(BENCH_SIM)/$(1)/period.txt
	$(CHECK_TIMEOUT) $$< +test=$$* +period_ns=$$$$(cat $(BENCH_SIM)/$(1)/period.txt) > $$@.tmp 2>&1; \
	  echo "simulator exit $$$$?" >> $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach set,$(BENCH_SIM_SETS),$(eval $(call bench_sim_tool_rules,$(set))))

# The placement check at spare group g07 of the low-power top, probe by probe
# (scripts/spare_blocked_probe.tcl, runs/spare_blocked_layers.rst). The lines
# are printed, and nothing is judged.
SPARE_PROBES := as_refused no_m3_power no_other_power signal_pins_open no_edge_cell lone_cell lone_cell_tied
SPARE_PROBE_DIR = $(PROOFS)/spare_blocked_probe
SPARE_PROBE_DB = $(call flow_results,stonefish_zsd_1250_lp)/3_3_place_gp.odb
$(SPARE_PROBE_DIR)/%.log: $(SPARE_PROBE_DB) scripts/spare_blocked_probe.tcl
	mkdir -p $(@D)
	DESIGN_DB=$< PROBE=$* REPORT=$(@D)/$*.json $(CHECK_TIMEOUT) $(LAYPNR) -threads 2 -exit scripts/spare_blocked_probe.tcl \
	  > $@.tmp 2>&1 || { tail $@.tmp; exit 1; }
	grep -q '^probe $*: [0-9]* blocked-layer failures' $@.tmp || { tail $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: spare-blocked-probe
spare-blocked-probe: $(foreach probe,$(SPARE_PROBES),$(SPARE_PROBE_DIR)/$(probe).log)
	@grep -h '^probe ' $^

# Port traces of one bench run under both simulators, and their first
# difference (make bench-port-trace PORT_TRACE_SET=lp PORT_TRACE_TEST=threshold).
# The comparison exits 1 on a difference, which this target prints and does
# not judge.
PORT_TRACE_SET ?= lp
PORT_TRACE_TEST ?= threshold
PORT_TRACE = $(BENCH_SIM)/trace_$(PORT_TRACE_SET)
$(PORT_TRACE)/bench.f: $(BENCH_SIM)/$(PORT_TRACE_SET)/bench.f tests/bench_port_trace.sv
	mkdir -p $(@D)
	cat $< > $@.tmp
	echo tests/bench_port_trace.sv >> $@.tmp
	mv $@.tmp $@

$(PORT_TRACE)/verilator/bench: $(PORT_TRACE)/bench.f
	rm -rf $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module stonefish_zsd_tb \
	  -f $< -j $(CHECK_THREADS) --Mdir $(@D) -o bench > $(PORT_TRACE)/verilator.log 2>&1 \
	  || { tail $(PORT_TRACE)/verilator.log; exit 1; }

.PHONY: bench-port-trace
bench-port-trace: $(PORT_TRACE)/bench.f $(PORT_TRACE)/verilator/bench $(BENCH_SIM)/$(PORT_TRACE_SET)/period.txt
	$(CHECK_TIMEOUT) $(POPPY) sim -f $(PORT_TRACE)/bench.f --top stonefish_zsd_tb -nospecify --threads $(CHECK_THREADS) \
	  +test=$(PORT_TRACE_TEST) +period_ns=$$(cat $(BENCH_SIM)/$(PORT_TRACE_SET)/period.txt) \
	  > $(PORT_TRACE)/$(PORT_TRACE_TEST).poppy.log 2>&1; echo "simulator exit $$?"
	$(CHECK_TIMEOUT) $(PORT_TRACE)/verilator/bench +test=$(PORT_TRACE_TEST) \
	  +period_ns=$$(cat $(BENCH_SIM)/$(PORT_TRACE_SET)/period.txt) > $(PORT_TRACE)/$(PORT_TRACE_TEST).verilator.log 2>&1; \
	  echo "simulator exit $$?"
	-python3 scripts/bench_port_trace.py $(PORT_TRACE)/$(PORT_TRACE_TEST).poppy.log \
	  $(PORT_TRACE)/$(PORT_TRACE_TEST).verilator.log --names "the project's simulator" Verilator

# The same run under the project's simulator with its registers started at 0
# (--x-initial 0) and on one thread (--threads 1, --repeat), to show whether
# the start values or the threads change the run. Printed, not judged.
.PHONY: bench-start-values
bench-start-values: $(BENCH_SIM)/$(PORT_TRACE_SET)/bench.f $(BENCH_SIM)/$(PORT_TRACE_SET)/period.txt
	mkdir -p $(PORT_TRACE)
	$(CHECK_TIMEOUT) $(POPPY) sim -f $< --top stonefish_zsd_tb -nospecify --threads $(CHECK_THREADS) --x-initial 0 \
	  +test=$(PORT_TRACE_TEST) +period_ns=$$(cat $(BENCH_SIM)/$(PORT_TRACE_SET)/period.txt) \
	  > $(PORT_TRACE)/$(PORT_TRACE_TEST).x_initial_0.log 2>&1; echo "simulator exit $$?"
	$(CHECK_TIMEOUT) $(POPPY) sim -f $< --top stonefish_zsd_tb -nospecify --threads 1 --repeat \
	  +test=$(PORT_TRACE_TEST) +period_ns=$$(cat $(BENCH_SIM)/$(PORT_TRACE_SET)/period.txt) \
	  > $(PORT_TRACE)/$(PORT_TRACE_TEST).one_thread.log 2>&1; echo "simulator exit $$?"
	@for start in x_initial_0 one_thread; do echo "$$start:"; \
	  grep -E 'signature|^core reset at|^BENCH' $(PORT_TRACE)/$(PORT_TRACE_TEST).$$start.log | head -4; done
