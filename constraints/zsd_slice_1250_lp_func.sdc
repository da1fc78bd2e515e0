# zsd_slice at 1.25 GHz on the compact outline with its memory clocks gated,
# functional mode (times in ps, loads in fF)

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
# edge and every output goes to one. The low-power top keeps the compact
# top's budgets on every functional pin. Timed flat with the routed
# low-power slice, its link inputs reached the pins within 289 ps, the weight
# rows within 270 ps, the configuration port within 252 ps and the reset
# within 252 ps, all under their 300 ps. On the output side the spine needed
# at most 175 ps after a slice pin, under the 220 ps that outputs get. The
# least input delay is the fast corner's clock-to-output of 40 ps less 30 ps
# of port skew.
# The scan pins' budgets come from the routed low-power top. scan_in arrives
# within 355 ps of the 500 ps that it gets. The spine's segment heads need no
# hold after a scan_out pin there (14.5 ps to spare at the pin), and scan_out
# stays held 40 ps past the clock, as in the compact slice. Its -max stays
# with the other outputs.
source /opt/signoff/sdc.tcl
set clock_side [at_mean_arrival clk]
set link_budget 300
set control_budget 300
set input_hold 10
set output_budget 220
set output_hold 0
set scan_in_budget 500
set scan_out_hold -40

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
