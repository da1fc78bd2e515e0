# Checks run on every landing: make ci
# Each step is run even when an earlier one fails, and the last line counts them.

include checks.mk

CI_OUT := $(BUILD)/ci
CI_STEPS := model function-top function-slice function-eco place-slice place-top early-slice early-top \
  function-1250 place-slice-1250 early-slice-1250 function-1250-metal early-slice-1250-metal \
  place-slice-1250-compact early-slice-1250-compact function-1250-lp place-slice-1250-lp early-slice-1250-lp

# The steps run in five lanes side by side, to keep CI within its 20 minutes: the testbench
# runs of the 1.125 GHz levels and those of the 1.25 GHz grade, which read only the RTL and its
# patched copies, the layout steps, the compact outline's slice, which is placed from a
# netlist of its own, and the low-power slice with its own testbench run. Each lane runs its
# steps one at a time, and the patched copies that the lanes share are made before any starts.
CI_LANE_lp := $(filter %-lp,$(CI_STEPS))
CI_LANE_grade := $(filter-out $(CI_LANE_lp),$(filter function-1250%,$(CI_STEPS)))
CI_LANE_function := $(filter-out $(CI_LANE_grade) $(CI_LANE_lp),$(filter model function-%,$(CI_STEPS)))
CI_LANE_compact := $(filter %-compact,$(CI_STEPS))
CI_LANE_layout := $(filter-out $(CI_LANE_function) $(CI_LANE_grade) $(CI_LANE_compact) $(CI_LANE_lp),$(CI_STEPS))
CI_LANES := function grade layout compact lp
CI_SOURCES := $(BUILD)/zsd_slice_eco/source/applied $(BUILD)/zsd_slice_1250_metal/source/applied $(LP_SOURCE)/applied

.PHONY: ci $(addprefix ci-lane-,$(CI_LANES)) $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory $(CI_SOURCES) > $(CI_OUT)/sources.log 2>&1 || { tail -15 $(CI_OUT)/sources.log; exit 1; }
	@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) $(addprefix ci-lane-,$(CI_LANES))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qx PASS $(CI_OUT)/$$step.result; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step (log $(CI_OUT)/$$step.log)"; tail -15 $(CI_OUT)/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(addprefix ci-lane-,$(CI_LANES)):
	@for step in $(CI_LANE_$(@:ci-lane-%=%)); do \
	  if $(MAKE) --no-print-directory -j 1 ci-$$step > $(CI_OUT)/$$step.log 2>&1; then echo PASS; else echo FAIL; fi \
	    > $(CI_OUT)/$$step.result; \
	done

# Reference model
ci-model:
	python3 model/zsd_model.py --selftest

# Testbench, coverage and mutants on the RTL, at each level
ci-function-top:
	signoff run signoff/stonefish_zsd.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function_top

ci-function-slice:
	signoff run signoff/zsd_slice.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function_slice

# The changed slice of the ECO: the frozen RTL, bench and model with the patches of eco/
ci-function-eco: $(BUILD)/zsd_slice_eco/source/applied
	signoff run signoff/zsd_slice_eco.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function_eco

# The slice through global placement, with its floorplan, scan and constraint checks and the
# equivalence of that netlist with the RTL; then the top's floorplan, scan and constraint
# checks after its global placement, with the slice's views
ci-place-slice: ci-place-zsd_slice

ci-place-top: views-zsd_slice
	$(MAKE) --no-print-directory $(BUILD)/stonefish_zsd/ci_place.log

# Constraints and taps of each level before routing
ci-early-slice: $(call results,zsd_slice)/3_3_place_gp.def
	signoff run signoff/zsd_slice.toml --early $< --out $(CI_OUT)/early_slice

ci-early-top: $(call results,stonefish_zsd)/3_3_place_gp.def
	signoff run signoff/stonefish_zsd.toml --early $< --out $(CI_OUT)/early_top

# The 1.25 GHz grade's testbench runs, coverage and mutants at 800 ps on the changed slice's RTL
ci-function-1250: $(GRADE_SOURCE)/applied
	signoff run signoff/zsd_slice_1250.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function_1250

# The 1.25 GHz grade's slice through global placement, with the same checks and
# equivalence, and its early sign-off
ci-place-slice-1250: ci-place-zsd_slice_1250

ci-early-slice-1250: $(call results,zsd_slice_1250)/3_3_place_gp.def
	signoff run signoff/zsd_slice_1250.toml --early $< --out $(CI_OUT)/early_slice_1250

# The grade's metal revision: its slice's testbench, coverage and mutants on the revised RTL, and its
# early sign-off on the base's placed slice, which holds the spares that the revision uses
ci-function-1250-metal: $(BUILD)/zsd_slice_1250_metal/source/applied
	signoff run signoff/zsd_slice_1250_metal.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function_1250_metal

ci-early-slice-1250-metal: $(call results,zsd_slice_1250)/3_3_place_gp.def $(BUILD)/zsd_slice_1250_metal/source/applied
	signoff run signoff/zsd_slice_1250_metal.toml --early $< --out $(CI_OUT)/early_slice_1250_metal

# The compact outline's slice through global placement, with the grade slice's checks and the
# equivalence of that netlist with the metal revision's RTL, and its early sign-off
ci-place-slice-1250-compact: ci-place-zsd_slice_1250_compact

ci-early-slice-1250-compact: $(call results,zsd_slice_1250_compact)/3_3_place_gp.def $(COMPACT_SOURCE)/applied
	signoff run signoff/zsd_slice_1250_compact.toml --early $< --out $(CI_OUT)/early_slice_1250_compact

# The low-power derivative: its testbench, coverage and mutants on the gated RTL, its slice through
# global placement with the compact slice's checks and the equivalence of that netlist with
# the gated RTL, and its early sign-off
ci-function-1250-lp: $(LP_SOURCE)/applied
	signoff run signoff/zsd_slice_1250_lp.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function_1250_lp

ci-place-slice-1250-lp: ci-place-zsd_slice_1250_lp

ci-early-slice-1250-lp: $(call results,zsd_slice_1250_lp)/3_3_place_gp.def $(LP_SOURCE)/applied
	signoff run signoff/zsd_slice_1250_lp.toml --early $< --out $(CI_OUT)/early_slice_1250_lp
