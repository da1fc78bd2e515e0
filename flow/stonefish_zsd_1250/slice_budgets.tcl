# Slice port budgets seen from the placed top: for each slice and port group, the latest arrival at
# the slice pins from the spine's registers, and the latest delay from the slice pins to the spine's
# registers with their setup, at the slow corner with placement parasitics and ideal clocks.
# Inputs: PLATFORM_DIR, SLICE_SLOW_LIB, ODB_FILE and SDC_FILE in the environment.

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
set period [get_property [get_clocks clk] period]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}
}

puts [format "%-10s %-6s %5s %12s %12s %10s" slice group pins "latest (ps)" "setup (ps)" "far (um)"]
foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    set inst [$block findInst $slice]
    foreach group {in_data in_tag in_tile in_block in_valid in_last wgt_valid wgt_addr wgt_data
                   cfg_valid cfg_addr cfg_wdata rst_n in_credit out_value out_weight out_slot out_done_valid
                   out_done_slot out_done_tag} {
        set pins [get_pins $slice/$group*]
        set direction [get_property [lindex $pins 0] direction]
        set latest 0.0
        set setup 0.0
        set far 0.0
        if {$direction eq "input"} {
            foreach path [find_timing_paths -path_delay max -to $pins -endpoint_path_count 1 -group_path_count 100000] {
                set pin [$path endpoint]
                set latest [expr {max($latest, [sta::time_sta_ui [$path data_arrival_time]])}]
                set start [[ord::get_db_block] findInst [get_full_name [[$path startpoint] instance]]]
                if {$start ne "NULL"} {
                    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
                    set far [expr {max($far, [distance [centre [$start getBBox]] [centre [$iterm getBBox]]])}]
                }
            }
        } else {
            foreach path [find_timing_paths -path_delay max -through $pins -endpoint_path_count 1 -group_path_count 100000] {
                foreach pin [[$path path] pins] {
                    if {[get_full_name [$pin instance]] eq $slice && [get_property $pin direction] eq "output"} {
                        set launch [get_property $pin arrival_max_rise]
                        set launch [expr {max($launch, [get_property $pin arrival_max_fall])}]
                        set start [centre [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]]
                    }
                }
                set after [expr {[sta::time_sta_ui [$path data_arrival_time]] - $launch}]
                if {$after > $latest} {
                    set latest $after
                    set setup [expr {$period - 25.0 - [sta::time_sta_ui [$path data_required_time]]}]
                }
                set end [[ord::get_db_block] findInst [get_full_name [[$path endpoint] instance]]]
                if {$end ne "NULL"} {
                    set far [expr {max($far, [distance $start [centre [$end getBBox]]])}]
                }
            }
        }
        puts [format "%-10s %-6s %5d %12.1f %12.1f %10.1f" $slice $group [llength $pins] $latest $setup $far]
    }
}
