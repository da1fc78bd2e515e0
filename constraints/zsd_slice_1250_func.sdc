# zsd_slice at 1.25 GHz, functional mode (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The fake SRAMs have a typical view only, so they carry twice the derate. Their
# setup checks grow with it, and their hold checks keep the view's figures,
# since an early derate would shorten them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeregfile_128x64]

# scan_en is 0 outside shift, which holds the scan muxes and the clock gates' test enable
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# Port budgets
# Every input comes from a spine register in the band beside the slice's north
# edge and every output goes to one. Placed at the top at 800 ps with every
# input pin held to 180 ps from the spine's clock and every output pin to 180 ps
# before the spine's capture, the link registers reached the in_ pins after
# 202 ps at SS and the weight registers the wgt_ pins after 268 ps, so both get
# 300 ps. The configuration registers, placed midway between the west and east
# slices, reached the cfg_ pins after 222 ps and the reset synchronizer the
# rst_n pins after 205 ps, so they get 300 ps too. Timed flat with this slice
# after routing, the top delivers cfg_ within 234 ps and rst_n within 222 ps
# at all four instances, which keeps 300 ps. On the output side the spine
# needs at most 196 ps after a slice pin for its buffer, wire and setup, so
# outputs get 220 ps. The least input delay is the fast corner's
# clock-to-output of 40 ps less 30 ps of port skew.
# The scan ports are wired to the top's own scan ports and to the spine's chain
# segments, so their budgets come from the routed top. With the top's scan_in
# ports at 400 ps the scan_in pins saw up to 643 ps, 243 ps of route past the
# port, and the slice needs up to 214 ps from its pin to the first flop's SI
# (input buffer, setup, uncertainty and the capture clock's lead on the
# reference register), so 643 ps could never close. The top's scan_in ports
# therefore take 200 ps, which puts the pins at 443 ps, and scan_in gets 500 ps.
# The spine's segment heads need up to 7.7 ps of hold after a scan_out pin, so
# scan_out is held 20 ps past the clock. Its -max stays with the other outputs,
# since the spine needs at most 128 ps after the pin.
source /opt/signoff/sdc.tcl
set clock_side [at_mean_arrival clk]
set link_budget 300
set control_budget 300
set input_hold 10
set output_budget 220
set output_hold 0
set scan_in_budget 500
set scan_out_hold -20

# Ingress link and credit return
set_input_delay {*}$clock_side -max $link_budget [get_ports {in_valid in_data[*] in_tag[*] in_tile in_block[*] in_last}]
set_input_delay {*}$clock_side -min $input_hold [get_ports {in_valid in_data[*] in_tag[*] in_tile in_block[*] in_last}]
set_output_delay {*}$clock_side -max $output_budget [get_ports in_credit]
set_output_delay {*}$clock_side -min $output_hold [get_ports in_credit]

# Weight broadcast
set_input_delay {*}$clock_side -max $link_budget [get_ports {wgt_valid wgt_addr[*] wgt_data[*]}]
set_input_delay {*}$clock_side -min $input_hold [get_ports {wgt_valid wgt_addr[*] wgt_data[*]}]

# Configuration writes
set_input_delay {*}$clock_side -max $control_budget [get_ports {cfg_valid cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$clock_side -min $input_hold [get_ports {cfg_valid cfg_addr[*] cfg_wdata[*]}]

# Egress lanes and done reports
set_output_delay {*}$clock_side -max $output_budget [get_ports {out_value[*] out_weight[*] out_slot[*] out_done_*}]
set_output_delay {*}$clock_side -min $output_hold [get_ports {out_value[*] out_weight[*] out_slot[*] out_done_*}]

# Reset, already synchronous to clk
set_input_delay {*}$clock_side -max $control_budget [get_ports rst_n]
set_input_delay {*}$clock_side -min $input_hold [get_ports rst_n]

# Scan chains
# The kit's scan flops time SI without a condition, so the chains are timed in this mode as well.
set_input_delay {*}$clock_side -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay {*}$clock_side -min $input_hold [get_ports {scan_in[*]}]
set_output_delay {*}$clock_side -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clock_side -min $scan_out_hold [get_ports {scan_out[*]}]
