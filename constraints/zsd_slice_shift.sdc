# zsd_slice, scan shift mode (times in ps, loads in fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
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

# scan_en is 1 throughout shift, which selects every flop's scan input and opens
# the registers' clock gates. The low-power slice's SRAM clock gates take
# scan_en into their enable and stay closed in shift.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# Port budgets
# The scan ports reach the top's pins through the spine, so every port gets a
# fifth of the shift period. The least delays are those of the functional
# mode, since the same spine registers and wires hold the ports.
source /opt/signoff/sdc.tcl
set clock_side [at_mean_arrival clk]
set input_budget 2000
set input_hold 10
set output_budget 2000
set output_hold 0

# Scan chains
set_input_delay {*}$clock_side -max $input_budget [get_ports {scan_in[*]}]
set_input_delay {*}$clock_side -min $input_hold [get_ports {scan_in[*]}]
set_output_delay {*}$clock_side -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clock_side -min $output_hold [get_ports {scan_out[*]}]

# Functional ports, which still reach the macros and the clock gates' enables
set functional_inputs [get_ports {in_valid in_data[*] in_tag[*] in_tile in_block[*] in_last wgt_* cfg_* rst_n}]
set_input_delay {*}$clock_side -max $input_budget $functional_inputs
set_input_delay {*}$clock_side -min $input_hold $functional_inputs
set functional_outputs [get_ports {in_credit out_*}]
set_output_delay {*}$clock_side -max $output_budget $functional_outputs
set_output_delay {*}$clock_side -min $output_hold $functional_outputs
