# Views of the routed top for the chip: a timing model of one corner,
# written in a session that loads that corner alone, and the abstract
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
set slice_views [expr {[info exists ::env(SLICE_VIEW_DIR)] ? $::env(SLICE_VIEW_DIR) : "build/zsd_slice/views"}]
set corner $::env(VIEW_CORNER)
read_liberty $slice_views/zsd_slice_$corner.lib
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The model would otherwise carry the clock's source latency in every arc
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
