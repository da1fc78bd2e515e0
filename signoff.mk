# Full sign-off from a clean checkout: make signoff
# Each level is built to GDS and signed off whole, the slice first because the
# top's levels check reads the slice's run, then the changed slice of the ECO
# and the top that holds it, and last the project's own checks on the built
# layouts. Each whole run goes to build/signoff/NAME.

.PHONY: signoff signoff-zsd_slice signoff-stonefish_zsd signoff-zsd_slice_eco signoff-stonefish_zsd_eco own-checks
.PHONY: signoff-1250 signoff-zsd_slice_1250 signoff-stonefish_zsd_1250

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
	@$(call run_checks,closed eco,$(CHECK_TARGETS))

# The 1.25 GHz grade: the base's slice, then its top, whose levels check reads
# the slice's run, then the metal revision's slice and top, all against the
# release bars, and the project's own checks on the base and on the revision
signoff-1250: signoff-zsd_slice_1250 signoff-stonefish_zsd_1250 signoff-zsd_slice_1250_metal signoff-stonefish_zsd_1250_metal
	$(MAKE) --no-print-directory -k check-1250 check-1250-metal

signoff-zsd_slice_1250: final-zsd_slice_1250 views-zsd_slice_1250
	signoff run signoff/zsd_slice_1250.toml --release --out $(BUILD)/signoff/zsd_slice_1250

signoff-stonefish_zsd_1250: signoff-zsd_slice_1250 final-stonefish_zsd_1250
	signoff run signoff/stonefish_zsd_1250.toml --release --out $(BUILD)/signoff/stonefish_zsd_1250

# The grade's metal revision: the revised slice, then the top that holds it,
# both against the release bars, and the project's own checks on both
.PHONY: signoff-1250-metal signoff-zsd_slice_1250_metal signoff-stonefish_zsd_1250_metal
signoff-1250-metal: signoff-zsd_slice_1250_metal signoff-stonefish_zsd_1250_metal
	$(MAKE) --no-print-directory check-1250-metal

signoff-zsd_slice_1250_metal: metal-zsd_slice_1250
	signoff run signoff/zsd_slice_1250_metal.toml --release --out $(BUILD)/signoff/zsd_slice_1250_metal

signoff-stonefish_zsd_1250_metal: signoff-zsd_slice_1250_metal metal-stonefish_zsd_1250
	signoff run signoff/stonefish_zsd_1250_metal.toml --release --out $(BUILD)/signoff/stonefish_zsd_1250_metal

# The compact outline of the 1.25 GHz grade: its slice, then its top, whose
# levels check reads the slice's run, both against the release bars, and the
# project's own checks on both
.PHONY: signoff-compact signoff-zsd_slice_1250_compact signoff-stonefish_zsd_1250_compact
signoff-compact: signoff-zsd_slice_1250_compact signoff-stonefish_zsd_1250_compact
	$(MAKE) --no-print-directory check-compact

signoff-zsd_slice_1250_compact: final-zsd_slice_1250_compact views-zsd_slice_1250_compact
	signoff run signoff/zsd_slice_1250_compact.toml --release --out $(BUILD)/signoff/zsd_slice_1250_compact

signoff-stonefish_zsd_1250_compact: signoff-zsd_slice_1250_compact final-stonefish_zsd_1250_compact
	signoff run signoff/stonefish_zsd_1250_compact.toml --release --out $(BUILD)/signoff/stonefish_zsd_1250_compact

# The low-power derivative of the compact outline: its slice, then its top,
# whose levels check reads the slice's run, both against the release bars, and
# the project's own checks on both. The [frozen] tables compare each level with
# the compact outline's final layout, which is built first.
.PHONY: signoff-lp signoff-zsd_slice_1250_lp signoff-stonefish_zsd_1250_lp
signoff-lp: signoff-zsd_slice_1250_lp signoff-stonefish_zsd_1250_lp
	$(MAKE) --no-print-directory check-lp

signoff-zsd_slice_1250_lp: final-zsd_slice_1250_lp views-zsd_slice_1250_lp final-zsd_slice_1250_compact views-zsd_slice_1250_compact
	signoff run signoff/zsd_slice_1250_lp.toml --release --out $(BUILD)/signoff/zsd_slice_1250_lp

signoff-stonefish_zsd_1250_lp: signoff-zsd_slice_1250_lp final-stonefish_zsd_1250_lp final-stonefish_zsd_1250_compact
	signoff run signoff/stonefish_zsd_1250_lp.toml --release --out $(BUILD)/signoff/stonefish_zsd_1250_lp

# Released layouts
# Every layout of the current release is built again from this checkout and
# compared byte for byte with the digests that the release recorded in
# runs/layouts_1.8.txt: 24 files of twelve levels. The slices, the closed
# 1.125 GHz top and the 1.25 GHz base are those of releases 1.1 to 1.5
# (runs/layouts_1125.txt, layouts_1250.txt, layouts_compact.txt,
# layouts_lp.txt). The ECO, metal and low-power tops with the spine's reset
# repair are release 1.7's, which replace release 1.6's (commit 2bd2217 builds
# those). The compact top is release 1.6's with the repair taken as an ECO,
# which replaces release 1.7's new run of its flow (commit fb17f4f builds
# that). A path whose digests differ between the records stops the
# comparison.
RELEASED_LAYOUT_RECORDS := runs/layouts_1.8.txt
.PHONY: released-layouts
released-layouts:
	$(MAKE) --no-print-directory views-zsd_slice final-zsd_slice final-stonefish_zsd eco-zsd_slice eco-stonefish_zsd
	$(MAKE) --no-print-directory views-zsd_slice_1250 final-zsd_slice_1250 final-stonefish_zsd_1250 \
	  metal-zsd_slice_1250 metal-stonefish_zsd_1250
	$(MAKE) --no-print-directory $(foreach level,$(COMPACT_LEVELS),final-$(level) views-$(level))
	$(MAKE) --no-print-directory final-zsd_slice_1250_lp views-zsd_slice_1250_lp final-stonefish_zsd_1250_lp
	mkdir -p $(BUILD)/released
	grep -h '^[0-9a-f]\{64\}  build/' $(RELEASED_LAYOUT_RECORDS) | sort -u > $(BUILD)/released/layouts.sha256
	test $$(wc -l < $(BUILD)/released/layouts.sha256) -eq $$(awk '{print $$2}' $(BUILD)/released/layouts.sha256 | sort -u | wc -l)
	sha256sum -c $(BUILD)/released/layouts.sha256 | tee $(BUILD)/released/compare.txt
