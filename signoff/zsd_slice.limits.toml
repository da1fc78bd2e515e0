# Stonefish-ZSD slice partition: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size: twice the slice's estimate of 23,000 cells at eight lanes.
cells = 46000

# Core clock 1.125 GHz in functional mode; scan shift at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# The 3% static drop budget is shared: 0.75% inside the slice, 2.25% at the top.
[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM is taken at 3 mW.
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
