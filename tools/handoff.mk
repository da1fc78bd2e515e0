# Hand-off of both levels from their final layouts (make handoff), with the
# top's views and every level's resolved SDCs written by laypnr

# Speed grades
# make handoff-1250 runs these rules again with HANDOFF_GRADE=1250 for the
# 1.25 GHz grade's levels, into a folder of its own. The files keep the module
# names, since the chip takes either grade in the same place. The manifest
# names the grade and holds every functional SDC to the grade's clk period.
# make handoff-compact does the same with HANDOFF_GRADE=1250_compact for the
# grade's compact outline, and make handoff-lp with HANDOFF_GRADE=1250_lp for
# its low-power derivative. Each of these targets first builds the layouts and
# views that it hands off.
HANDOFF_GRADE ?=
HANDOFF_GRADE_NAME_1250 := 1.25 GHz
HANDOFF_GRADE_CLOCK_1250 := clk 800
HANDOFF_GOAL_1250 := handoff-1250
HANDOFF_GRADE_NAME_1250_compact := $(HANDOFF_GRADE_NAME_1250)
HANDOFF_GRADE_CLOCK_1250_compact := $(HANDOFF_GRADE_CLOCK_1250)
HANDOFF_GOAL_1250_compact := handoff-compact
HANDOFF_GRADE_NAME_1250_lp := $(HANDOFF_GRADE_NAME_1250)
HANDOFF_GRADE_CLOCK_1250_lp := $(HANDOFF_GRADE_CLOCK_1250)
HANDOFF_GOAL_1250_lp := handoff-lp

.PHONY: handoff-1250 handoff-compact handoff-lp
handoff-1250:
	$(MAKE) --no-print-directory metal-zsd_slice_1250 metal-stonefish_zsd_1250
	$(MAKE) --no-print-directory handoff HANDOFF_GRADE=1250
handoff-compact:
	$(MAKE) --no-print-directory $(foreach level,$(COMPACT_LEVELS),final-$(level) views-$(level))
	$(MAKE) --no-print-directory handoff HANDOFF_GRADE=1250_compact
handoff-lp:
	$(MAKE) --no-print-directory $(foreach level,$(LP_LEVELS),final-$(level) views-$(level))
	$(MAKE) --no-print-directory handoff HANDOFF_GRADE=1250_lp

ifneq ($(HANDOFF_GRADE),)
ifeq ($(HANDOFF_GRADE_NAME_$(HANDOFF_GRADE)),)
$(error HANDOFF_GRADE=$(HANDOFF_GRADE) names no speed grade)
endif
endif

HANDOFF_LEVEL_zsd_slice := zsd_slice$(HANDOFF_GRADE:%=_%)
HANDOFF_LEVEL_stonefish_zsd := stonefish_zsd$(HANDOFF_GRADE:%=_%)

# Final layouts
# The changed slice comes from the ECO stage's folder. The top that holds it is
# built in a folder of its own with the same layout as $(BUILD)/stonefish_zsd.
# A grade's levels are the Makefile's own, each in its build folder.
ifeq ($(HANDOFF_GRADE),)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SLICE ?= $(BUILD)/zsd_slice_eco
HANDOFF_SLICE_RESULTS ?= $(HANDOFF_SLICE)/results/asap7/zsd_slice/eco
HANDOFF_TOP ?= $(BUILD)/stonefish_zsd_eco
HANDOFF_TOP_RESULTS ?= $(HANDOFF_TOP)/results/asap7/stonefish_zsd/eco
else ifeq ($(HANDOFF_GRADE),1250)
# The 1.25 GHz grade hands off its metal revision, with the base's constraints
HANDOFF_DIR ?= $(BUILD)/handoff_$(HANDOFF_GRADE)
HANDOFF_SLICE ?= $(call metal_build,$(HANDOFF_LEVEL_zsd_slice))
HANDOFF_SLICE_RESULTS ?= $(call metal_results,$(HANDOFF_LEVEL_zsd_slice))
HANDOFF_TOP ?= $(call metal_build,$(HANDOFF_LEVEL_stonefish_zsd))
HANDOFF_TOP_RESULTS ?= $(call metal_results,$(HANDOFF_LEVEL_stonefish_zsd))
else
# The compact outline and its low-power derivative hand off their own levels,
# each from its build folder and the results of its final layout (the compact
# top's are those of the spine's reset repair)
HANDOFF_DIR ?= $(BUILD)/handoff_$(HANDOFF_GRADE)
HANDOFF_SLICE ?= $(BUILD)/$(HANDOFF_LEVEL_zsd_slice)
HANDOFF_SLICE_RESULTS ?= $(call final_results,$(HANDOFF_LEVEL_zsd_slice))
HANDOFF_TOP ?= $(BUILD)/$(HANDOFF_LEVEL_stonefish_zsd)
HANDOFF_TOP_RESULTS ?= $(call final_results,$(HANDOFF_LEVEL_stonefish_zsd))
endif
HANDOFF_CORNERS := slow typ fast

ifeq ($(HANDOFF_GRADE),)
# The finish stage writes the netlist along with the GDS
$(HANDOFF_SLICE_RESULTS)/6_final.v: $(HANDOFF_SLICE_RESULTS)/6_final.gds
$(HANDOFF_TOP_RESULTS)/6_final.v: $(HANDOFF_TOP_RESULTS)/6_final.gds

# Top views
# The Makefile's own view rules serve the top in $(BUILD)/stonefish_zsd. In any
# other folder they are made here, against the slice's views of the same corner.
# A grade's top views come from the Makefile's views-<level>.
ifneq ($(abspath $(HANDOFF_TOP)),$(abspath $(BUILD)/stonefish_zsd))
$(HANDOFF_TOP)/views/stonefish_zsd.sdc: $(SDC_stonefish_zsd)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF_TOP)/views/stonefish_zsd.lef: $(HANDOFF_TOP)/views/stonefish_zsd_slow.lib ;

define handoff_top_view_rule
$(HANDOFF_TOP)/views/stonefish_zsd_$(1).lib: $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_SLICE)/views/zsd_slice_$(1).lib \
  $(HANDOFF_TOP)/views/stonefish_zsd.sdc flow/stonefish_zsd/views.tcl
	@echo "timing view $$@"
	@VIEW_CORNER=$(1) VIEW_LIB_FILES="$(2)" SLICE_VIEW_DIR=$(HANDOFF_SLICE)/views \
	  DESIGN_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	  VIEW_SDC=$(HANDOFF_TOP)/views/stonefish_zsd.sdc VIEW_DIR=$(HANDOFF_TOP)/views DESIGN_NAME=stonefish_zsd \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/stonefish_zsd/views.tcl > $(HANDOFF_TOP)/views/$(1).log 2>&1 \
	  || { tail $(HANDOFF_TOP)/views/$(1).log; exit 1; }
endef

$(eval $(call handoff_top_view_rule,slow,$(SLOW_LIBS)))
$(eval $(call handoff_top_view_rule,typ,$(TYP_LIBS)))
$(eval $(call handoff_top_view_rule,fast,$(FAST_LIBS)))
endif
endif

# Hand-off SDC
# The project's SDCs take their port delays from sign-off's helper, which
# picks a register clock pin of the built tree as the reference. Each mode is
# read once a corner on the routed layout and written out resolved, since the
# pin that the helper picks differs between corners. Each file is then timed
# alone on the handed-off netlist, SPEF and Liberty, and must give the slacks
# of the project's constraints, overall and at every port.
HANDOFF_WORK ?= $(HANDOFF_DIR)_sdc
HANDOFF_MODES := func shift
HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_typ = $(TYP_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIBS)
HANDOFF_RESULTS_zsd_slice = $(HANDOFF_SLICE_RESULTS)
HANDOFF_RESULTS_stonefish_zsd = $(HANDOFF_TOP_RESULTS)

# Layout products by absolute path
# The flow's rules match only the relative names, which stay order-only, so
# the SDCs are written again only when a layout is newer, never because make
# walks the flow's chain of stages.
handoff_product = $(abspath $(HANDOFF_RESULTS_$(1))/6_final.$(2))
handoff_slice_view = $(if $(filter stonefish_zsd,$(1)),$(abspath $(HANDOFF_SLICE)/views/zsd_slice_$(2).lib))

# A grade names every file of its layouts by absolute path, and its rules here
# only refuse a file that is missing or older than its layout. The grade's
# stages are redone by content keys, which make would compute again on the way,
# and a script edited since a layout was built would start that stage over.
handoff_built = $(if $(HANDOFF_GRADE),$(abspath $(1)),$(1))

ifneq ($(HANDOFF_GRADE),)
# Goals that write a grade's layouts and its views, for the messages below
# $(1) level
HANDOFF_LAYOUT_GOAL_1250 = metal-$(1)
HANDOFF_VIEW_GOAL_1250 = metal-zsd_slice_1250 or views-$(1)_metal
HANDOFF_LAYOUT_GOAL_1250_compact = final-$(1)
HANDOFF_VIEW_GOAL_1250_compact = views-$(1)
HANDOFF_LAYOUT_GOAL_1250_lp = final-$(1)
HANDOFF_VIEW_GOAL_1250_lp = views-$(1)

# $(1) module, $(2) level, $(3) layout folder, $(4) results folder. The layout
# itself is a prerequisite of the hand-off. The Makefile makes every file
# secondary, and make would otherwise not miss a layout that was removed while
# its views remain.
define handoff_layout_rules
handoff: $(abspath $(4)/6_final.gds $(4)/6_final.odb)

$(foreach type,gds odb spef v,$(abspath $(4)/6_final.$(type))):
	@echo "handoff: $$@ is missing, make $(call HANDOFF_LAYOUT_GOAL_$(HANDOFF_GRADE),$(2)) writes it"; exit 1

$(abspath $(3)/final.gds): $(abspath $(4)/6_final.gds)
	@echo "handoff: $$@ is missing or older than $$?, make $(call HANDOFF_LAYOUT_GOAL_$(HANDOFF_GRADE),$(2)) writes it"; exit 1

$(abspath $(addprefix $(3)/views/$(1),.lef $(HANDOFF_CORNERS:%=_%.lib))): $(abspath $(4)/6_final.gds)
	@echo "handoff: $$@ is missing or older than $$?, make $(call HANDOFF_VIEW_GOAL_$(HANDOFF_GRADE),$(2)) writes it"; exit 1
endef
$(eval $(call handoff_layout_rules,zsd_slice,$(HANDOFF_LEVEL_zsd_slice),$(HANDOFF_SLICE),$(HANDOFF_SLICE_RESULTS)))
$(eval $(call handoff_layout_rules,stonefish_zsd,$(HANDOFF_LEVEL_stonefish_zsd),$(HANDOFF_TOP),$(HANDOFF_TOP_RESULTS)))

# The mask lists of the metal revision go into the notes
ifeq ($(HANDOFF_GRADE),1250)
handoff: $(abspath $(HANDOFF_SLICE)/masks.txt $(HANDOFF_TOP)/masks.txt)
$(abspath $(HANDOFF_SLICE)/masks.txt $(HANDOFF_TOP)/masks.txt):
	@echo "handoff: $@ is missing, make metal-zsd_slice_1250 and metal-stonefish_zsd_1250 write it"; exit 1
endif

# The top's model reads the slice's of the same corner
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(abspath $(HANDOFF_TOP)/views/stonefish_zsd_$(corner).lib): \
  $(abspath $(HANDOFF_SLICE)/views/zsd_slice_$(corner).lib)))
endif

# $(1) level, $(2) mode, $(3) corner
handoff_sdc = $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3)
handoff_project_sdc = $(if $(filter shift,$(2)),$(SHIFT_SDC_$(HANDOFF_LEVEL_$(1))),$(SDC_$(HANDOFF_LEVEL_$(1))))
handoff_libs = $(HANDOFF_LIBS_$(2)) $(call handoff_slice_view,$(1),$(2))

# A fresh session with the hand-off files and the SDC $(4), logged to $(5).log.
# Any warning but the one on a design linked without LEF is a fault, because a
# name that matches nothing is only a warning.
handoff_check = { LIB_FILES="$(call handoff_libs,$(1),$(3))" LEVEL=$(1) MODE=$(2) CORNER=$(3) \
  NETLIST=$(call handoff_product,$(1),v) SPEF=$(call handoff_product,$(1),spef) HANDOFF_SDC=$(4) \
  SLACKS=$(call handoff_sdc,$(1),$(2),$(3)).slacks \
  $(LAYPNR) -threads $(NUM_CORES) -exit scripts/handoff_sdc_check.tcl > $(5).log 2>&1; status=$$$$?; \
  grep -E "^handoff sdc|^Error" $(5).log || echo "handoff sdc FAIL: $(1) $(2) $(3): no result in $(5).log"; \
  if grep WARNING $(5).log | grep -v LPN-0068; then echo "handoff sdc FAIL: $(1) $(2) $(3): warnings in $(5).log"; status=1; fi; \
  test $$$$status = 0; }

define handoff_sdc_rules
$(call handoff_sdc,$(1),$(2),$(3)).sdc $(call handoff_sdc,$(1),$(2),$(3)).slacks &: $(call handoff_product,$(1),odb) \
  $(call handoff_product,$(1),spef) $(call handoff_project_sdc,$(1),$(2)) $(call handoff_libs,$(1),$(3)) \
  scripts/handoff_sdc.tcl scripts/handoff_slacks.tcl | $(call handoff_built,$(HANDOFF_RESULTS_$(1))/6_final.v) \
  $(if $(filter stonefish_zsd,$(1)),$(call handoff_built,$(HANDOFF_SLICE)/views/zsd_slice_$(3).lib))
	mkdir -p $$(@D)
	@echo "hand-off SDC $(1) $(2) $(3)"
	@LIB_FILES="$(call handoff_libs,$(1),$(3))" DESIGN_DB=$(call handoff_product,$(1),odb) \
	  SPEF=$(call handoff_product,$(1),spef) SDC=$(call handoff_project_sdc,$(1),$(2)) CORNER=$(3) \
	  HANDOFF_SDC=$(call handoff_sdc,$(1),$(2),$(3)).sdc SLACKS=$(call handoff_sdc,$(1),$(2),$(3)).slacks \
	  $(LAYPNR) -threads $(NUM_CORES) -exit scripts/handoff_sdc.tcl > $(call handoff_sdc,$(1),$(2),$(3)).log 2>&1 \
	  || { tail $(call handoff_sdc,$(1),$(2),$(3)).log; exit 1; }

$(call handoff_sdc,$(1),$(2),$(3)).check: $(call handoff_sdc,$(1),$(2),$(3)).sdc $(call handoff_sdc,$(1),$(2),$(3)).slacks \
  $(call handoff_product,$(1),v) scripts/handoff_sdc_check.tcl
	@$(call handoff_check,$(1),$(2),$(3),$(call handoff_sdc,$(1),$(2),$(3)).sdc,$(call handoff_sdc,$(1),$(2),$(3))_check) > $$@.tmp \
	  || { cat $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach level,zsd_slice stonefish_zsd,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

HANDOFF_CHECKS := $(foreach level,zsd_slice stonefish_zsd,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(level),$(mode),$(corner)).check)))

# Bad input
# The slice's functional SDC at the slow corner loses the setup delay of one
# input, and the comparison must refuse it.
HANDOFF_CASE := $(HANDOFF_WORK)/cases/handoff_missing_delay

define handoff_case_rules
$(HANDOFF_CASE)/zsd_slice_func_slow.sdc: $(call handoff_sdc,zsd_slice,func,slow).sdc tests/cases/handoff_missing_delay.tcl
	mkdir -p $$(@D)
	tclsh tests/cases/handoff_missing_delay.tcl $$< $$@

$(HANDOFF_CASE).txt: $(HANDOFF_CASE)/zsd_slice_func_slow.sdc $(call handoff_sdc,zsd_slice,func,slow).slacks \
  $(call handoff_product,zsd_slice,v) scripts/handoff_sdc_check.tcl
	$$(if $$(value expect_failure),,$$(error the case needs expect_failure of checks.mk))
	@$$(call expect_failure,$$@,$(call handoff_check,zsd_slice,func,slow,$(HANDOFF_CASE)/zsd_slice_func_slow.sdc,$(HANDOFF_CASE)/check))
endef
$(eval $(call handoff_case_rules))

.PHONY: handoff-cases
handoff-cases: $(HANDOFF_CASE).txt

# Files of a level
# $(1) level, $(2) its layout folder, $(3) its results folder
handoff_files = \
  $(1) gds - $(2)/final.gds \
  $(1) lef - $(2)/views/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1) liberty $(corner) $(2)/views/$(1)_$(corner).lib) \
  $(1) netlist - $(3)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1) spef $(corner) $(3)/6_final.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1) sdc $(mode)_$(corner) $(call handoff_sdc,$(1),$(mode),$(corner)).sdc))

HANDOFF_FILES := $(call handoff_files,zsd_slice,$(HANDOFF_SLICE),$(HANDOFF_SLICE_RESULTS)) \
  $(call handoff_files,stonefish_zsd,$(HANDOFF_TOP),$(HANDOFF_TOP_RESULTS))

# Every fourth word is a file, after its level, view and corner or mode
handoff_sources = $(if $(1),$(word 4,$(1)) $(call handoff_sources,$(wordlist 5,$(words $(1)),$(1))))
handoff_arguments = $(if $(1),--file $(wordlist 1,4,$(1)) $(call handoff_arguments,$(wordlist 5,$(words $(1)),$(1))))
handoff_masks = $$(sed -n 's/^masks to order: //p' $(1))
handoff_grade_arguments = $(if $(HANDOFF_GRADE),--goal $(HANDOFF_GOAL_$(HANDOFF_GRADE)) \
  --grade "$(HANDOFF_GRADE_NAME_$(HANDOFF_GRADE))" $(HANDOFF_GRADE_CLOCK_$(HANDOFF_GRADE)) $(HANDOFF_GRADE_NOTES_$(HANDOFF_GRADE)))
HANDOFF_GRADE_NOTES_1250 = --note "These are the views of the grade's metal revision (ID 0x5A5D0208$(comma) STEAL_THRESHOLD resets to 8)$(comma) changed in metal alone on the base layers of the grade's base with spare cells." \
  --note "Masks that the revision orders$(comma) against the base's GDS: slice $(call handoff_masks,$(HANDOFF_SLICE)/masks.txt)$(comma) top $(call handoff_masks,$(HANDOFF_TOP)/masks.txt)."
HANDOFF_GRADE_NOTES_1250_compact = --note "These are the views of the grade's compact outline$(comma) which is the metal revision's design (ID 0x5A5D0208$(comma) STEAL_THRESHOLD resets to 8) synthesized again and laid out on a smaller die$(comma) with the same ports and pin order."
HANDOFF_GRADE_NOTES_1250_lp = --note "These are the views of the grade's low-power derivative: the compact outline's design with a clock gate on each SRAM clock pin (ID 0x5A5D0208$(comma) STEAL_THRESHOLD resets to 8)$(comma) laid out on the compact outline with the same die$(comma) ports and pin order."

HANDOFF_SOURCES := $(call handoff_sources,$(HANDOFF_FILES))

.PHONY: handoff
handoff: $(sort $(call handoff_built,$(filter-out $(HANDOFF_WORK)/%,$(HANDOFF_SOURCES))) \
  $(filter $(HANDOFF_WORK)/%,$(HANDOFF_SOURCES))) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	@cat $(HANDOFF_CHECKS)
	$(PYTHON_EXE) scripts/handoff_manifest.py --out $(HANDOFF_DIR) $(call handoff_arguments,$(HANDOFF_FILES)) $(handoff_grade_arguments) \
	  --source-folder zsd_slice $(HANDOFF_SLICE) --source-folder stonefish_zsd $(HANDOFF_TOP) \
	  --holds stonefish_zsd zsd_slice \
	  --note "Each level's SPEF is the one extraction of its finish stage, with the kit's single set of RC rules, so the same file is handed off for every corner." \
	  --note "Liberty corners slow, typ and fast are the kit's SS, TT and FF libraries, each timed in a session of its own, and the top's model reads the slice's model of the same corner." \
	  --note "The timing models leave out path exceptions given with -through or -to, such as the top's clock crossings, so they can be tighter than the block." \
	  --note "The LEF is the abstract written in the slow corner's session." \
	  --note "The netlists leave out physical-only cells (taps, fill and decaps)." \
	  --note "Each SDC stands alone. It holds one mode at one corner, with every port delay counted from the clock arrival at a named register clock pin, as the timer resolved the project's constraints on the routed layout at that corner." \
	  --checked "Each SDC, read alone with the level's netlist, SPEF and the corner's Liberty (and the slice's Liberty at the top), gives the worst setup and hold slack overall and at every signal port within 1 ps of the project's constraints on the routed layout."
