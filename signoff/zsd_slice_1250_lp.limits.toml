# Stonefish-ZSD slice partition, speed grade 1.25 GHz, compact outline with its
# memory clocks gated: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size: twice the slice's estimate of 23,000 cells at eight lanes.
cells = 46000

# Core clock 1.25 GHz in functional mode; scan shift at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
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

# Each SRAM is taken at no less than the specification's 3 mW by its own Liberty
# power: every SRAM clock edge costs 1.345 pJ, which at 1.25 GHz is 3.4 mW for a
# single-port bank and 6.7 mW for a two-port bank. No power is added on top, since
# sign-off adds macro_mw to the Liberty figure and would count each SRAM twice.

# The compact outline: 60% starting utilization near 2:1, about 182.4 x 91.8 um.
[[goal]]
figure = "die_area_um2"
max = 16800

# Power in the bench's workload run: 13% under the compact slice's 73.1 mW, most
# of it from the memory clock pins that stop when their port is idle.
[[goal]]
figure = "power_mw"
max = 63.5
