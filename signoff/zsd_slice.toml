# Slice partition sign-off
include = "signoff/zsd_slice.limits.toml"
design = "designs/zsd_slice.json"

[files]
synth = "build/zsd_slice/synth.v"
def = "build/zsd_slice/final.def"
gds = "build/zsd_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zsd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsd_slice_shift.sdc"]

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
