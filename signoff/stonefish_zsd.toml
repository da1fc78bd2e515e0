# Top-level sign-off
include = "signoff/stonefish_zsd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/stonefish_zsd/synth.v"
def = "build/stonefish_zsd/final.def"
gds = "build/stonefish_zsd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stonefish_zsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stonefish_zsd_shift.sdc"]

# Ports that the specification's limits leave open
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "zsd_slice"
lef = "build/zsd_slice/views/zsd_slice.lef"
gds = "build/zsd_slice/final.gds"
lib = { slow = "build/zsd_slice/views/zsd_slice_slow.lib", fast = "build/zsd_slice/views/zsd_slice_fast.lib", typical = "build/zsd_slice/views/zsd_slice_typ.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"
