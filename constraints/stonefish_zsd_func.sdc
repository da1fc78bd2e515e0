# Stonefish-ZSD top level, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fake SRAMs have a typical view only. They are seen here when a slice is
# timed flat as a netlist, and take the slice constraints' derate: their setup
# checks grow with it, and their hold checks keep the view's figures.
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *]
if {[llength $srams] > 0} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay -cell_check 1.10 $srams
}

# A slice view written at the typical corner alone takes the same 10% as the SRAMs.
if {[info exists ::env(SLICE_VIEW_CORNER)] && $::env(SLICE_VIEW_CORNER) eq "typical"} {
    set slices [get_cells -filter "ref_name == zsd_slice" u_slice_*]
    set_timing_derate -early -cell_delay 0.90 $slices
    set_timing_derate -late -cell_delay -cell_check 1.10 $slices
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: activation ingress
set clk_outside [at_mean_arrival clk]
set act_inputs [get_ports -filter "direction == input" act_*]
set_input_delay {*}$clk_outside -max 400 $act_inputs
set_input_delay {*}$clk_outside -min 0 $act_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports act_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports act_ready]

# clk: weight rows
set_input_delay {*}$clk_outside -max 450 [get_ports wgt_*]
set_input_delay {*}$clk_outside -min 0 [get_ports wgt_*]

# clk: egress to the MAC array
set_output_delay {*}$clk_outside -max 350 [get_ports mac_*]
set_output_delay {*}$clk_outside -min 0 [get_ports mac_*]

# clk: core reset
# rst_n only clears the first stages of its reset synchronizer, so it is bounded like a crossing and not held.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 888.8 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hclk: AHB-Lite
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_outside -max 1000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# hclk: AHB reset
# hresetn only clears the first stages of its reset synchronizer, so it is bounded like a crossing and not held.
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay -ignore_clock_latency 888.8 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Crossings between clk and hclk
# The clocks are asynchronous. Every crossing enters a synchronizer or carries data held stable
# through a request and acknowledge handshake, so its delay is bounded to one clk period and its
# hold check is dropped.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Scan pins
# scan_in and scan_out carry no data in functional mode. They keep the shift mode's tester
# budgets against their chain's clock, so that no port is left unconstrained.
set clk_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend clk_chains $chain
}
set clk_scan_inputs [get_ports [lmap chain $clk_chains {string cat scan_in\[$chain\]}]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$clk_outside -max 400 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 350 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max 400 [get_ports scan_in[39]]
set_input_delay {*}$hclk_outside -min 0 [get_ports scan_in[39]]
set_output_delay {*}$hclk_outside -max 350 [get_ports scan_out[39]]
set_output_delay {*}$hclk_outside -min 0 [get_ports scan_out[39]]
