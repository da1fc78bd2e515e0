# Checks run on every landing: make ci
# Each step is run even when an earlier one fails, and the last line counts them.

include checks.mk

CI_OUT := $(BUILD)/ci
CI_STEPS := model function-top function-slice function-eco place-slice place-top early-slice early-top \
  function-1250 place-slice-1250 early-slice-1250

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step (log $(CI_OUT)/$$step.log)"; tail -15 $(CI_OUT)/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model
ci-model:
	python3 model/zsd_model.py --selftest

# Testbench, coverage and mutants on the RTL, at each level
ci-function-top:
	signoff run signoff/stonefish_zsd.toml --only lock,design,bench,mutants --out $(CI_OUT)/function_top

ci-function-slice:
	signoff run signoff/zsd_slice.toml --only lock,design,bench,mutants --out $(CI_OUT)/function_slice

# The changed slice of the ECO: the frozen RTL, bench and model with the patches of eco/
ci-function-eco: $(BUILD)/zsd_slice_eco/source/applied
	signoff run signoff/zsd_slice_eco.toml --only lock,design,bench,mutants --out $(CI_OUT)/function_eco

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

# The 1.25 GHz grade's testbench runs at 800 ps on the changed slice's RTL
ci-function-1250: $(GRADE_SOURCE)/applied
	signoff run signoff/zsd_slice_1250.toml --only lock,design,bench,mutants --out $(CI_OUT)/function_1250

# The 1.25 GHz grade's slice through global placement, with the same checks and
# equivalence, and its early sign-off
ci-place-slice-1250: ci-place-zsd_slice_1250

ci-early-slice-1250: $(call results,zsd_slice_1250)/3_3_place_gp.def
	signoff run signoff/zsd_slice_1250.toml --early $< --out $(CI_OUT)/early_slice_1250
