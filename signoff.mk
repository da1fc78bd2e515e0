# Full sign-off from a clean checkout: make signoff
# Each level is built to GDS and signed off whole, the slice first because the
# top's levels check reads the slice's run, then the changed slice of the ECO
# and the top that holds it, and last the project's own checks on the built
# layouts. Each whole run goes to build/signoff/NAME.

.PHONY: signoff signoff-zsd_slice signoff-stonefish_zsd signoff-zsd_slice_eco signoff-stonefish_zsd_eco own-checks

signoff: signoff-zsd_slice signoff-stonefish_zsd signoff-zsd_slice_eco signoff-stonefish_zsd_eco own-checks

signoff-zsd_slice: final-zsd_slice views-zsd_slice
	signoff run signoff/zsd_slice.toml --out $(BUILD)/signoff/zsd_slice

signoff-stonefish_zsd: signoff-zsd_slice final-stonefish_zsd
	signoff run signoff/stonefish_zsd.toml --out $(BUILD)/signoff/stonefish_zsd

signoff-zsd_slice_eco: signoff-stonefish_zsd eco-zsd_slice
	signoff run signoff/zsd_slice_eco.toml --release --out $(BUILD)/signoff/zsd_slice_eco

signoff-stonefish_zsd_eco: signoff-zsd_slice_eco eco-stonefish_zsd
	signoff run signoff/stonefish_zsd_eco.toml --release --out $(BUILD)/signoff/stonefish_zsd_eco

own-checks: final-zsd_slice final-stonefish_zsd eco-zsd_slice eco-stonefish_zsd
	$(MAKE) --no-print-directory check-scan check-scan-sdf check-reset check-flat check-targets check-budgets
	$(MAKE) --no-print-directory check-eco
	$(MAKE) --no-print-directory check-scan-sdf CHECK_LAYOUTS=eco
