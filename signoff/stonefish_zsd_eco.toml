# Top-level sign-off with the changed slice in all four places
include = ["signoff/stonefish_zsd.limits.toml", "signoff/stonefish_zsd_bumps.toml"]
# The frozen RTL, bench and model with the patches of eco/ applied, the spine's
# reset repair among them, as make eco-stonefish_zsd writes them
design = "build/stonefish_zsd_eco/source/stonefish_zsd.json"
patience = 3

# A trial can point these elsewhere with -D eco=... -D start=...
[vars]
eco = "build/stonefish_zsd_eco"
start = "build/stonefish_zsd/final.def"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# The top's ECO adds buffers and sizes cells on the spine's paths into and out
# of the slice pins, and cells that grew and no longer fit their sites are
# moved. The spine's reset repair then replaces 18 cells of the reset
# synchronizers, the AHB register file and the core's acknowledge.
[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_24595_", "_24614_", "_24622_", "_24643_", "_24649_", "_24655_",
  "_24656_", "_24660_", "_24663_", "_24673_", "_24681_", "_24686_",
  "_24689_", "_24691_", "_24695_", "_24699_", "_24709_", "_24710_",
  "_24711_", "_24717_", "_24718_", "_24728_", "_24742_", "_24748_",
  "_24749_", "_24987_", "_25112_", "_25682_", "load_slew18750", "load_slew18757",
  "load_slew18758", "load_slew18761", "load_slew18767", "load_slew18768", "load_slew18769", "load_slew18771",
  "load_slew18775", "load_slew18781", "load_slew18788", "load_slew18798", "load_slew18801", "load_slew18813",
  "load_slew18927", "load_slew18930", "load_slew18931", "load_slew18935", "load_slew18941", "load_slew18943",
  "rebuffer5205", "rebuffer5210", "rebuffer5212", "rebuffer5213", "rebuffer5218", "rebuffer5219",
  "rebuffer5221", "rebuffer5229", "rebuffer5236", "rebuffer5254", "rebuffer5274", "rebuffer5284",
  "rebuffer5297", "rebuffer5301", "rebuffer5311", "rebuffer5312", "rebuffer5317", "rebuffer5318",
  "rebuffer5326", "rebuffer5341", "rebuffer5346", "rebuffer5349", "rebuffer5356", "rebuffer5363",
  "rebuffer5365", "rebuffer5370", "rebuffer5389", "rebuffer5404", "rebuffer5420", "rebuffer5421",
  "rebuffer5425", "rebuffer5437", "rebuffer5459", "rebuffer5469", "rebuffer5472", "rebuffer5483",
  "rebuffer5509", "rebuffer5545", "rebuffer5578", "rebuffer12572", "rebuffer19321", "u_core_reset_sync/rebuffer23181",
  '_24482_',
  '_24489_',
  '_24490_',
  '_25211_',
  '_31815_',
  '_31816_',
  '_32981_',
  '_32983_',
  '_32985_',
  '_32986_',
  'u_ahb_regs.error_tail$_SDFF_PP0_',
  'u_ahb_regs.issue_recent\[0\]$_SDFF_PP0_',
  'u_ahb_regs.issue_recent\[1\]$_DFF_P_',
  'u_bus_reset_sync/_14_',
  'u_bus_reset_sync/edge_stage\[1\]$_DFF_P_',
  'u_core_reset_sync/_14_',
  'u_core_reset_sync/edge_stage\[1\]$_DFF_P_',
  'u_core_status.command_acknowledge$_SDFF_PP0_',
]
reason = "the budget repair of the spine's nets into and out of the slice pins gives cells on those paths larger sizes, and these 90 no longer fit their sites, so legalization moves them to the nearest free ones; the spine's reset repair removes the last 18, whose function its new cells take, and moves no cell"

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

# The tester's shift budget at 100 MHz: it drives the scan inputs and the bypassed resets up to
# half a period after the clock, and strobes the scan outputs half a period before the next one
[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "zsd_slice"
lef = "build/zsd_slice_eco/views/zsd_slice.lef"
gds = "build/zsd_slice_eco/final.gds"
lib = { slow = "build/zsd_slice_eco/views/zsd_slice_slow.lib", fast = "build/zsd_slice_eco/views/zsd_slice_fast.lib", typical = "build/zsd_slice_eco/views/zsd_slice_typ.lib" }
# The changed slice's whole run on its final GDS
report = "build/signoff/zsd_slice_eco/report.json"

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

# AHB-Lite inputs that the register file does not read, as the interface specification states
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "only word transfers reach a register, so the byte address within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "hsel selects the 4 KB register window, and the register address is haddr[11:0]"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "bursts and protection are accepted and not used, and NONSEQ and SEQ transfers are taken alike"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every writable register and every slice configuration write takes hwdata[15:0]"

# Crossings between clk and hclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_stage"]
modes = ["func"]
reason = "core reset, asserted at once and released through the two first stages of its synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bus_reset_sync.meta_stage"]
modes = ["func"]
reason = "AHB reset, asserted at once and released through the two first stages of its synchronizer on hclk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.edge_stage[1]"]
reason = "the core reset as released on clk, whose level the AHB side reads through a synchronizer of its status bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.command_request", "u_core_status.command_acknowledge", "u_core_status.core_reset_flag", "u_core_status.proto_error_flag"]
reason = "levels of the configuration handshake and the core's sticky status bits, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.command_address", "u_ahb_regs.command_data", "u_ahb_regs.command_window", "u_ahb_regs.command_clear", "u_ahb_regs.command_snapshot"]
reason = "command fields, loaded at the hclk edge that raises the request and held until its acknowledge; clk takes them two edges after its synchronizer first samples the request, and the 888.8 ps bound on the crossing is shorter than those two edges"

[[crossing]]
scheme = "qualified"
from = ["u_core_status.token_held", "u_core_status.pair_held"]
reason = "counter snapshots, loaded at the clk edge that raises the acknowledge and held until the next request; hclk takes them two edges after its synchronizer first samples the acknowledge, and the 888.8 ps bound on the crossing is shorter than those two edges"
