# Synthesis of one level, run by tools/flow.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# Slow-corner cells of every Vt flavour in use, macros last
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_*.lef]
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# Barred cells
# DFFHQx4 and DFFLQx4 are the only flops with a Q output and have no scan
# twin, so every flop must map to DFFHQN/DFFLQN for the swap to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Sources
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_SOURCES)

# Registers keep their names, values and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules kept whole, such as the reset synchronizer, whose test bypass must
# stay one gate that case analysis on test_mode can close
foreach module $::env(SYNTH_KEEP) {
  set_keep_hierarchy $module
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those that are always enabled, and so
# do the reset synchronizers' bypass cells
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}
set bypasses [get_cells -hierarchical -filter {ref_name =~ AO22x1*}]
if {[llength $bypasses]} {
  set_dont_touch $bypasses
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v
