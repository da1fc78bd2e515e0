# Bad input for the flat timing check: the functional constraints with 400 ps
# more setup uncertainty on clk, which no path of the design can meet
source constraints/stonefish_zsd_func.sdc
set_clock_uncertainty -setup 425 [get_clocks clk]
