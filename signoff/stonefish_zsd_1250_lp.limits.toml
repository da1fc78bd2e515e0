# Stonefish-ZSD top level, speed grade 1.25 GHz, compact outline with its
# memory clocks gated: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: the ceiling of the 1.125 GHz grade, kept
# although the spine's estimate was corrected from 14,000 to 22,000 cells.
cells = 28000

# Core clock 1.25 GHz and AHB-Lite clock 500 MHz in functional mode; scan shift at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets in functional mode, the same absolute times as at 1.125 GHz.
[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mac_*"
modes = ["func"]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["haddr*", "hwdata*", "htrans*", "hsize*", "hburst*", "hprot*", "hwrite", "hsel", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The 3% static drop budget is shared: 2.25% at the top, 0.75% inside each slice.
[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained issue rate at 50% density, from the bench's workload run: 90% of 32 pairs a cycle.
[[goal]]
figure = "bench_pairs_per_kcycle"
min = 28800

# First pair out of the top after a token's first beat, with no contention.
[[goal]]
figure = "bench_first_pair_latency_cycles"
max = 14

# The die around four compact slices, the spine's band and the 10 um channels:
# about 379 x 224 um, the largest top that the slice's goal admits being 85,278 um2.
[[goal]]
figure = "die_area_um2"
max = 85300

# Power in the bench's workload run, slices included: four slices at their
# 63.5 mW goal and the highest spine figure recorded for this RTL, 35.5 mW.
[[goal]]
figure = "power_mw"
max = 290
