# ECO stage of the slice on its closed database (make eco-zsd_slice), run with
# gatesyn, laypnr and the stock flow's finish stage

# The closed slice and the change. The RTL of the closed slice stays as it is,
# so that make can rebuild the start database, and the change is applied to a
# copy of it.
ECO_BUILD ?= $(BUILD)/zsd_slice_eco
ECO_START ?= $(call results,zsd_slice)
ECO_START_DEF ?= $(BUILD)/zsd_slice/final.def
ECO_PATCHES ?= $(sort $(wildcard eco/zsd_slice*.patch))
ECO_BASE ?= .
ECO_RESULTS = $(ECO_BUILD)/results/asap7/zsd_slice/eco
ECO_SOURCE_DIR = $(ECO_BUILD)/source
ECO_RTL = $(addprefix $(ECO_SOURCE_DIR)/,$(RTL_zsd_slice))

.PHONY: eco-zsd_slice eco-synth-zsd_slice
eco-zsd_slice: $(ECO_START_DEF) $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v \
  $(addprefix $(ECO_BUILD)/views/zsd_slice,.lef _slow.lib _fast.lib _typ.lib) \
  $(ECO_BUILD)/final_report.txt $(ECO_BUILD)/final.png $(ECO_BUILD)/eco_area.png
eco-synth-zsd_slice: $(ECO_BUILD)/synth.v

# Changed RTL, bench, model and bench lists, and design descriptions of the
# changed slice and of the top that holds it for their sign-off, which name
# the copies
$(ECO_SOURCE_DIR)/applied: $(addprefix $(ECO_BASE)/,$(RTL_zsd_slice) designs/zsd_slice.json design.json) \
  $(wildcard $(ECO_BASE)/tb/* $(ECO_BASE)/model/*) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cd $(ECO_BASE) && cp -r --parents rtl tb model designs/zsd_slice.json design.json $(abspath $(ECO_SOURCE_DIR))/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) < $(patch) &&) true
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); copy = lambda path: \
	  sys.argv[2] + "/" + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
	  design["files"] = [copy(path) for path in design["files"]]; design["model"] = copy(design["model"]); \
	  design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SOURCE_DIR)/designs/zsd_slice.json $(ECO_SOURCE_DIR) $(ECO_SOURCE_DIR)/zsd_slice.json
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); copy = lambda path: \
	  sys.argv[2] + "/" + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
	  design["files"] = [copy(path) for path in design["files"]]; design["model"] = copy(design["model"]); \
	  design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SOURCE_DIR)/design.json $(ECO_SOURCE_DIR) $(ECO_SOURCE_DIR)/stonefish_zsd.json
	touch $@

$(ECO_RTL): $(ECO_SOURCE_DIR)/applied ;

# Synthesis with the script and settings of the slice's own
$(ECO_BUILD)/synth/zsd_slice.v: $(ECO_SOURCE_DIR)/applied tools/synth.tcl $(SDC_zsd_slice) $(MACRO_LIBS_zsd_slice)
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	SYNTH_TOP=zsd_slice SYNTH_OUT=$(ECO_BUILD)/synth SYNTH_SDC=$(SDC_zsd_slice) \
	SYNTH_SOURCES="$(ECO_RTL)" SYNTH_BLACKBOXES="" SYNTH_KEEP="$(KEEP_MODULES_zsd_slice)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_zsd_slice)" SYNTH_MACRO_LEFS="$(MACRO_LEFS_zsd_slice)" \
	SYNTH_VT="$(SYNTH_VT)" PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(TIME) $(GATESYN) --run-record $(ECO_BUILD)/synth/run.json tools/synth.tcl \
	  > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(ECO_BUILD)/synth/synth.log

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth/zsd_slice.v
	cp $< $@

# Scan chains of the closed slice, and the scan netlist of the changed RTL
# with the same chains
$(ECO_BUILD)/chains.txt: $(ECO_START)/6_final.odb flow/zsd_slice/eco_chains.tcl
	ECO_START_DB=$< ECO_CHAINS=$@.part $(LAYPNR) -exit flow/zsd_slice/eco_chains.tcl \
	  > $(ECO_BUILD)/chains.log 2>&1 || { tail $(ECO_BUILD)/chains.log; exit 1; }
	mv $@.part $@
	grep "^eco:" $(ECO_BUILD)/chains.log

ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef)) $(MACRO_LEFS_zsd_slice)

$(ECO_BUILD)/scan_netlist.v: $(ECO_BUILD)/synth/zsd_slice.v $(ECO_BUILD)/chains.txt flow/zsd_slice/eco_netlist.tcl
	ECO_LEFS="$(ECO_LEFS)" SLOW_LIB_FILES="$(SLOW_LIBS)" ECO_NETLIST=$< ECO_CHAINS=$(ECO_BUILD)/chains.txt \
	ECO_SCAN_NETLIST=$@.part $(LAYPNR) -exit flow/zsd_slice/eco_netlist.tcl \
	  > $(ECO_BUILD)/scan_netlist.log 2>&1 || { tail $(ECO_BUILD)/scan_netlist.log; exit 1; }
	mv $@.part $@
	grep "^eco:" $(ECO_BUILD)/scan_netlist.log

# The change on the routed database: patch, placement, repair and incremental
# routing, with both corners in one session, then hold at the fast corner
# alone, fill and the record of the change
$(ECO_BUILD)/eco_routed.odb: $(ECO_START)/6_final.odb $(ECO_BUILD)/scan_netlist.v flow/zsd_slice/eco.tcl tools/eco_patch.tcl $(SDC_zsd_slice)
	rm -rf $(ECO_BUILD)/reports
	mkdir -p $(ECO_BUILD)/reports
	ECO_START_DB=$(ECO_START)/6_final.odb ECO_SCAN_NETLIST=$(ECO_BUILD)/scan_netlist.v \
	ECO_PATCH_TCL=tools/eco_patch.tcl ECO_DB=$@.part ECO_REPORTS=$(ECO_BUILD)/reports ECO_SDC=$(SDC_zsd_slice) \
	SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	DONT_USE_CELLS="$(DONT_USE)" \
	$(TIME) $(LAYPNR) -threads $(NUM_CORES) -exit flow/zsd_slice/eco.tcl \
	  > $(ECO_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	mv $@.part $@

$(ECO_RESULTS)/5_route.odb: $(ECO_BUILD)/eco_routed.odb flow/zsd_slice/eco_hold.tcl
	rm -rf $(ECO_RESULTS) $(ECO_BUILD)/logs
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_ROUTED_DB=$< ECO_DB=$@.part ECO_REPORTS=$(ECO_BUILD)/reports ECO_SDC=$(SDC_zsd_slice) \
	FAST_LIB_FILES="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE)" \
	$(TIME) $(LAYPNR) -threads $(NUM_CORES) -exit flow/zsd_slice/eco_hold.tcl \
	  > $(ECO_BUILD)/eco_hold.log 2>&1 || { tail -30 $(ECO_BUILD)/eco_hold.log; exit 1; }
	mv $@.part $@
	grep -E "^eco: [0-9]+ cells" $(ECO_BUILD)/eco_hold.log

# Fill, extraction, final report and GDS merge of the stock flow's finish
# stage, as a variant of the slice's own
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	rm -f $(ECO_RESULTS)/6_*
	$(TIME) $(call ORFS,zsd_slice) WORK_HOME=$(abspath $(ECO_BUILD)) FLOW_VARIANT=eco \
	  -o $(abspath $(ECO_RESULTS))/5_route.odb -o $(abspath $(ECO_RESULTS))/5_route.sdc do-finish do-gds

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.gds ;

$(ECO_BUILD)/final.def: $(ECO_RESULTS)/6_final.def
	cp $< $@

$(ECO_BUILD)/final.gds: $(ECO_RESULTS)/6_final.gds
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' $< $@

# Routed timing of each mode at each corner, as for the closed slice
$(ECO_BUILD)/final_report.txt: $(ECO_RESULTS)/6_final.gds
	rm -f $@ $@.part
	@for corner in slow fast; do for mode in func shift; do \
	  echo "report of $(ECO_RESULTS)/6_final.odb, $$mode mode, $$corner corner"; \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  if [ $$mode = func ]; then sdc=$(SDC_zsd_slice); else sdc=$(SHIFT_SDC_zsd_slice); fi; \
	  LIB_FILES="$$libs" REPORT_SDC=$$sdc REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	  DESIGN_DB=$(ECO_RESULTS)/6_final.odb DESIGN_SPEF=$(ECO_RESULTS)/6_final.spef \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/zsd_slice/final_report.tcl > $@.tmp 2>&1 || { tail $@.tmp; exit 1; }; \
	  grep -v "^read " $@.tmp >> $@.part; \
	done; done
	rm $@.tmp
	mv $@.part $@
	grep -E "^(mode|worst slack|tns|cells)" $@

$(ECO_BUILD)/final.png: $(ECO_RESULTS)/6_final.def
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/zsd_slice/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
	convert $@ -colors 8 PNG8:$@

$(ECO_BUILD)/eco_area.png: $(ECO_RESULTS)/6_final.def flow/zsd_slice/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_CELLS=$(ECO_BUILD)/reports/added_cells.txt \
	PICTURE_AREA=$(ECO_BUILD)/reports/picture_area.txt QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/zsd_slice/eco_picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
	convert $@ -colors 8 PNG8:$@

# Views for the top, one corner a session, from constraints without port drivers
$(ECO_BUILD)/views/zsd_slice.lef: $(ECO_BUILD)/views/zsd_slice_slow.lib ;

define eco_view_rule
$(ECO_BUILD)/views/zsd_slice_$(1).lib: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_BUILD)/views
	grep -v set_driving_cell $(SDC_zsd_slice) > $(ECO_BUILD)/views/zsd_slice.sdc
	@echo "timing view $$@"
	@VIEW_CORNER=$(1) VIEW_LIB_FILES="$(2)" DESIGN_DB=$(ECO_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(ECO_RESULTS)/6_final.spef VIEW_SDC=$(ECO_BUILD)/views/zsd_slice.sdc \
	  VIEW_DIR=$(ECO_BUILD)/views DESIGN_NAME=zsd_slice \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/zsd_slice/views.tcl > $(ECO_BUILD)/views/$(1).log 2>&1 \
	  || { tail $(ECO_BUILD)/views/$(1).log; exit 1; }
endef

$(eval $(call eco_view_rule,slow,$(SLOW_LIBS)))
$(eval $(call eco_view_rule,fast,$(FAST_LIBS)))
$(eval $(call eco_view_rule,typ,$(TYP_LIBS)))

# Top with the changed slice (make eco-stonefish_zsd)
# The spine's nets into and out of slice pins that miss their budget against
# the changed slice are repaired on the closed top's routed database, with
# every other cell in place, and the touched nets are routed again. Hold is then
# judged at the fast corner alone. The finish stage runs as variant eco, with
# the changed slice's views and its GDS merged in all four places, and the
# top's views are written against the changed slice's.
ECO_TOP_BUILD ?= $(BUILD)/stonefish_zsd_eco
ECO_TOP_START = $(call results,stonefish_zsd)
ECO_TOP_RESULTS = $(ECO_TOP_BUILD)/results/asap7/stonefish_zsd/eco
ECO_TOP_REPORTS = $(ECO_TOP_BUILD)/reports
ECO_SLICE_VIEWS = $(addprefix $(ECO_BUILD)/views/zsd_slice,.lef _slow.lib _fast.lib _typ.lib)

.PHONY: eco-stonefish_zsd
eco-stonefish_zsd: $(ECO_TOP_BUILD)/final.def $(ECO_TOP_BUILD)/final.gds $(ECO_TOP_BUILD)/final_report.txt \
  $(ECO_TOP_BUILD)/budget_report.txt

# Clock arrival at the changed slice's reference register, from which its
# port budgets count
define eco_slice_clock_rule
$(ECO_TOP_BUILD)/slice_clock_$(1).txt: $(ECO_SLICE_VIEWS) flow/stonefish_zsd/eco_slice_clock.tcl
	mkdir -p $(ECO_TOP_BUILD)
	LIB_FILES="$(2)" SLICE_DB=$(ECO_RESULTS)/6_final.odb SLICE_SPEF=$(ECO_RESULTS)/6_final.spef \
	  SLICE_SDC=$(ECO_BUILD)/views/zsd_slice.sdc SLICE_CORNER=$(1) SLICE_CLOCK=$$@.part \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/stonefish_zsd/eco_slice_clock.tcl > $(ECO_TOP_BUILD)/slice_clock_$(1).log 2>&1 \
	  || { tail $(ECO_TOP_BUILD)/slice_clock_$(1).log; exit 1; }
	mv $$@.part $$@
	grep "^eco:" $(ECO_TOP_BUILD)/slice_clock_$(1).log
endef

$(eval $(call eco_slice_clock_rule,slow,$(SLOW_LIBS)))
$(eval $(call eco_slice_clock_rule,fast,$(FAST_LIBS)))

ECO_TOP_SCRIPTS = $(addprefix flow/stonefish_zsd/,eco.tcl eco_hold.tcl eco_budgets.tcl)

# Repair and incremental routing, with both corners in one session
$(ECO_TOP_BUILD)/eco_routed.odb: $(ECO_TOP_START)/6_final.gds $(ECO_SLICE_VIEWS) $(ECO_TOP_BUILD)/slice_clock_slow.txt \
  $(ECO_TOP_SCRIPTS) $(SDC_stonefish_zsd) $(SDC_zsd_slice)
	rm -rf $(ECO_TOP_REPORTS)
	mkdir -p $(ECO_TOP_REPORTS)
	ECO_START_DB=$(ECO_TOP_START)/5_route.odb ECO_SDC=$(SDC_stonefish_zsd) ECO_DB=$@.part ECO_REPORTS=$(ECO_TOP_REPORTS) \
	SLICE_VIEW_DIR=$(ECO_BUILD)/views SLICE_CLOCK=$(ECO_TOP_BUILD)/slice_clock_slow.txt SLICE_SDC=$(SDC_zsd_slice) \
	SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE)" \
	$(TIME) $(LAYPNR) -threads $(NUM_CORES) -exit flow/stonefish_zsd/eco.tcl \
	  > $(ECO_TOP_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_TOP_BUILD)/eco.log; exit 1; }
	mv $@.part $@
	grep -E "^eco: [0-9]+ (of|cells|nets)" $(ECO_TOP_BUILD)/eco.log

# Hold at the fast corner alone, fill and the record of the change, into a
# database of its own, from which the spine's repair starts (tools/repair.mk)
$(ECO_TOP_BUILD)/hold_routed.odb: $(ECO_TOP_BUILD)/eco_routed.odb $(ECO_TOP_BUILD)/slice_clock_fast.txt $(ECO_TOP_SCRIPTS) \
  $(SDC_zsd_slice)
	ECO_ROUTED_DB=$< ECO_SDC=$(SDC_stonefish_zsd) ECO_DB=$@.part ECO_REPORTS=$(ECO_TOP_REPORTS) \
	SLICE_VIEW_DIR=$(ECO_BUILD)/views SLICE_CLOCK=$(ECO_TOP_BUILD)/slice_clock_fast.txt SLICE_SDC=$(SDC_zsd_slice) \
	FAST_LIB_FILES="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE)" \
	$(TIME) $(LAYPNR) -threads $(NUM_CORES) -exit flow/stonefish_zsd/eco_hold.tcl \
	  > $(ECO_TOP_BUILD)/eco_hold.log 2>&1 || { tail -30 $(ECO_TOP_BUILD)/eco_hold.log; exit 1; }
	mv $@.part $@
	grep -E "^eco: [0-9]+ cells" $(ECO_TOP_BUILD)/eco_hold.log

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/5_route.odb $(ECO_BUILD)/final.gds $(ECO_SLICE_VIEWS)
	rm -f $(ECO_TOP_RESULTS)/6_*
	$(TIME) $(call ORFS,stonefish_zsd) WORK_HOME=$(abspath $(ECO_TOP_BUILD)) FLOW_VARIANT=eco \
	  SLICE_VIEWS=$(abspath $(ECO_BUILD)/views) SLICE_GDS=$(abspath $(ECO_BUILD)/final.gds) \
	  -o $(abspath $(ECO_TOP_RESULTS))/5_route.odb -o $(abspath $(ECO_TOP_RESULTS))/5_route.sdc do-finish do-gds

$(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.spef \
  $(ECO_TOP_RESULTS)/6_final.v: $(ECO_TOP_RESULTS)/6_final.gds ;

$(ECO_TOP_BUILD)/final.def: $(ECO_TOP_RESULTS)/6_final.def
	cp $< $@

$(ECO_TOP_BUILD)/final.gds: $(ECO_TOP_RESULTS)/6_final.gds
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' $< $@

$(ECO_TOP_BUILD)/final_report.txt: $(ECO_TOP_RESULTS)/6_final.gds
	rm -f $@ $@.part
	@for corner in slow fast; do for mode in func shift; do \
	  echo "report of $(ECO_TOP_RESULTS)/6_final.odb, $$mode mode, $$corner corner"; \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  if [ $$mode = func ]; then sdc=$(SDC_stonefish_zsd); else sdc=$(SHIFT_SDC_stonefish_zsd); fi; \
	  LIB_FILES="$$libs" SLICE_VIEW_DIR=$(ECO_BUILD)/views REPORT_SDC=$$sdc REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	  DESIGN_DB=$(ECO_TOP_RESULTS)/6_final.odb DESIGN_SPEF=$(ECO_TOP_RESULTS)/6_final.spef \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/stonefish_zsd/final_report.tcl > $@.tmp 2>&1 || { tail $@.tmp; exit 1; }; \
	  grep -v "^read " $@.tmp >> $@.part; \
	done; done
	rm $@.tmp
	mv $@.part $@
	grep -E "^(mode|worst slack|tns|cells)" $@

# Slice port budgets of the final top at each corner
$(ECO_TOP_BUILD)/budget_report.txt: $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_BUILD)/slice_clock_slow.txt \
  $(ECO_TOP_BUILD)/slice_clock_fast.txt flow/stonefish_zsd/eco_budget_report.tcl flow/stonefish_zsd/eco_budgets.tcl \
  $(SDC_zsd_slice)
	rm -f $@ $@.part
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  LIB_FILES="$$libs" SLICE_VIEW_DIR=$(ECO_BUILD)/views REPORT_SDC=$(SDC_stonefish_zsd) REPORT_CORNER=$$corner \
	  SLICE_CLOCK=$(ECO_TOP_BUILD)/slice_clock_$$corner.txt SLICE_SDC=$(SDC_zsd_slice) \
	  DESIGN_DB=$(ECO_TOP_RESULTS)/6_final.odb DESIGN_SPEF=$(ECO_TOP_RESULTS)/6_final.spef \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/stonefish_zsd/eco_budget_report.tcl > $@.tmp 2>&1 || { tail $@.tmp; exit 1; }; \
	  grep -E "^(eco|budget|worst)" $@.tmp >> $@.part; \
	done
	rm $@.tmp
	mv $@.part $@
