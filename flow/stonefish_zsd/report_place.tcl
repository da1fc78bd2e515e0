# Placed timing of the top at the slow corner, its interfaces and its figures
# Inputs: LIB_FILES, DESIGN_DB and REPORT_SDC in the environment, and SLICE_SLOW_LIB if the slice's
# view is not at build/zsd_slice/views/zsd_slice_slow.lib.

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set slice_lib [expr {[info exists ::env(SLICE_SLOW_LIB)] ? $::env(SLICE_SLOW_LIB) : "build/zsd_slice/views/zsd_slice_slow.lib"}]
read_liberty $slice_lib
read_db $::env(DESIGN_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Summary
puts [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Worst setup path of each interface
set interfaces [dict create \
    act_in [list -from [get_ports -filter "direction == input" act_*]] \
    act_out [list -to [get_ports act_ready]] \
    wgt_in [list -from [get_ports wgt_*]] \
    mac_out [list -to [get_ports mac_*]] \
    ahb_in [list -from [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]] \
    ahb_out [list -to [get_ports {hrdata[*] hreadyout hresp}]] \
    slice_in [list -to [get_pins -of_objects [get_cells u_slice_*] -filter "direction == input"]] \
    slice_out [list -from [get_pins -of_objects [get_cells u_slice_*] -filter "direction == output"]]]
dict for {name selection} $interfaces {
    foreach path [find_timing_paths -path_delay max {*}$selection -group_path_count 1] {
        puts [format "interface %-10s %8.1f  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
}

# Cells, Vt flavours and the spine band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set core [$block getCoreArea]
puts [format "core %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "cells %d, %.0f um2, SLVT %.1f%%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts [format "utilization of the spine band %.1f%%" [expr {100 * $cell_area / $row_area}]]

# Paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} -digits 1
report_checks -path_delay max -to [get_pins -filter "direction == input" u_slice_*/*] -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
