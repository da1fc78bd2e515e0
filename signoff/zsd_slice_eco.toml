# Slice partition after the ECO on stealing, signed off against its closed layout
include = "signoff/zsd_slice.limits.toml"
# The changed slice's RTL, bench and model: the frozen ones with the patches
# of eco/ applied, as make eco-zsd_slice writes them
design = "$eco/source/zsd_slice.json"

# A trial can point these elsewhere with -D eco=... -D start=...
[vars]
eco = "build/zsd_slice_eco"
start = "build/zsd_slice/final.def"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# The ECO moves and resizes no cell of the closed slice. The two gates that
# the threshold change leaves without loads are removed (runs/zsd_slice_eco.rst).
[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_27059_", "_35800_"]
reason = "the threshold term replaces the steal plan's last gates, _35800_ (OR4) and _27059_ (INV), which are left without loads and removed"

[[mode]]
name = "func"
sdc = ["constraints/zsd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsd_slice_shift.sdc"]

# Port budgets of the slice, as for the closed slice
[[timing.port]]
name = ["in_*", "wgt_*", "scan_in*"]
modes = ["func"]
input_ns = [0.01, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.01, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["in_credit", "out_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.18]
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
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement, and the ECO's new flip-flops join the chain of the configuration register"

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "the configuration port carries a 16-bit word so that later slice registers need no new pins, and the registers read only their low bits"
