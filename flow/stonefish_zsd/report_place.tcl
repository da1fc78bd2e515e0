# Timing of the placed top at the slow corner, with placement parasitics
# Inputs: PLATFORM_DIR, SLICE_LEF, SLICE_SLOW_LIB, ODB_FILE, SDC_FILE and REPORT_DIR in the environment.

set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(SLICE_SLOW_LIB)
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out
report_worst_slack -max > $out/place_slack.txt
report_tns >> $out/place_slack.txt
report_worst_slack -min >> $out/place_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {capacitance slew fanout} -digits 1 > $out/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.txt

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
set summary [open $out/place_interfaces.txt w]
dict for {name selection} $interfaces {
    set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1]
    foreach path $paths {
        puts $summary [format "%-10s %8.1f  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
}
close $summary

# Slice boundary
# Arrival at each slice input pin from the spine's link registers, and from each slice output pin
# to the spine's egress registers, for the slice's port budgets.
report_checks -path_delay max -to [get_pins -filter "direction == input" u_slice_*/*] -fields {fanout cap slew} -digits 1 > $out/place_slice_in.txt
foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    report_checks -path_delay max -to [get_pins $slice/in_*] -digits 1 -format full_clock_expanded > $out/place_${slice}_in.txt
    report_checks -path_delay max -through [get_pins $slice/out_*] -digits 1 -format full_clock_expanded > $out/place_${slice}_out.txt
    report_checks -path_delay max -to [get_pins $slice/wgt_*] -digits 1 -format full_clock_expanded > $out/place_${slice}_wgt.txt
}
