# Slice partition of the 1.25 GHz grade on the compact outline, with its
# memory clocks gated
include = "signoff/zsd_slice_1250_lp.limits.toml"
# The metal revision's RTL, bench and model with eco/lp_1250.patch on top, as
# make writes them
design = "build/zsd_slice_1250_lp/source/zsd_slice_1250_lp.json"

[files]
synth = "build/zsd_slice_1250_lp/synth.v"
def = "build/zsd_slice_1250_lp/final.def"
gds = "build/zsd_slice_1250_lp/final.gds"

# The compact slice's die, pins and pin order, so that a chip can take the
# low-power slice in the compact slice's place
[frozen]
start = "build/zsd_slice_1250_compact/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/zsd_slice_1250_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsd_slice_shift.sdc"]

# Port budgets of the slice, derived from the top's floorplan in the slice's constraints
[[timing.port]]
name = ["in_*", "wgt_*"]
modes = ["func"]
input_ns = [0.01, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The scan pins' budgets come from the routed low-power top: scan_in arrives up to 393 ps
# after the clock, and scan_out is held 40 ps
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.01, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.01, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["in_credit", "out_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.22]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.01, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "the configuration port carries a 16-bit word so that later slice registers need no new pins, and the registers read only their low bits"
