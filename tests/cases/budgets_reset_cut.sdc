# Bad input for the slice budget check: the slice's functional constraints
# with the reset's input budget cut from 400 ps to 150 ps
source constraints/zsd_slice_func.sdc
set_input_delay {*}$clock_side -max 150 [get_ports rst_n]
