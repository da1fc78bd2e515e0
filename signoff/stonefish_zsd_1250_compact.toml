# Top level of the 1.25 GHz grade on the compact outline, with its own bump table
include = ["signoff/stonefish_zsd_1250_compact.limits.toml", "signoff/stonefish_zsd_1250_compact_bumps.toml"]
# The grade's RTL, bench and model with the metal patches of eco/, as make
# writes them for the metal revision
design = "build/zsd_slice_1250_metal/source/stonefish_zsd_1250_metal.json"
patience = 3

[files]
synth = "build/stonefish_zsd_1250_compact/synth.v"
def = "build/stonefish_zsd_1250_compact/final.def"
gds = "build/stonefish_zsd_1250_compact/final.gds"

# The top is laid out from the metal revision's RTL without the spine's reset
# repair, and the repair then replaces 18 cells of the reset synchronizers, the
# AHB register file and the core's acknowledge, and the hold buffer on the scan
# input of a flop that it removes, with new cells beside them on the routed
# database. No other cell is added, removed, moved or resized.
[frozen]
start = "build/stonefish_zsd_1250_compact/results/asap7/stonefish_zsd/base/6_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
except = [
  '_23559_',
  '_24132_',
  '_24135_',
  '_30707_',
  '_31407_',
  '_31408_',
  '_32578_',
  '_32580_',
  '_32582_',
  '_32583_',
  'hold28315',
  'u_ahb_regs.error_tail$_SDFF_PP0_',
  'u_ahb_regs.issue_recent\[0\]$_SDFF_PP0_',
  'u_ahb_regs.issue_recent\[1\]$_DFF_P_',
  'u_bus_reset_sync/_14_',
  'u_bus_reset_sync/edge_stage\[1\]$_DFF_P_',
  'u_core_reset_sync/_14_',
  'u_core_reset_sync/edge_stage\[1\]$_DFF_P_',
  'u_core_status.command_acknowledge$_SDFF_PP0_',
]
reason = "the spine's reset repair removes these 19 cells: 18 whose function its new cells take, and the hold buffer on the scan input of a flop that it removes"

[[mode]]
name = "func"
sdc = ["constraints/stonefish_zsd_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stonefish_zsd_shift.sdc"]

# Ports that the specification's limits leave open
# The scan inputs take 200 ps in func, so that the slice pins that they feed stay within the
# slice's own scan_in budget of 500 ps (derived in the top's constraints)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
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
lef = "build/zsd_slice_1250_compact/views/zsd_slice.lef"
gds = "build/zsd_slice_1250_compact/final.gds"
lib = { slow = "build/zsd_slice_1250_compact/views/zsd_slice_slow.lib", fast = "build/zsd_slice_1250_compact/views/zsd_slice_fast.lib", typical = "build/zsd_slice_1250_compact/views/zsd_slice_typ.lib" }
# The slice's whole run on its final GDS
report = "build/signoff/zsd_slice_1250_compact/report.json"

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
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement, and each slice chain runs on through spine flip-flops to its scan_out"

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
reason = "command fields, loaded at the hclk edge that raises the request and held until its acknowledge; clk takes them two edges after its synchronizer first samples the request, and the 800 ps bound on the crossing is shorter than those two edges"

[[crossing]]
scheme = "qualified"
from = ["u_core_status.token_held", "u_core_status.pair_held"]
reason = "counter snapshots, loaded at the clk edge that raises the acknowledge and held until the next request; hclk takes them two edges after its synchronizer first samples the acknowledge, and the 800 ps bound on the crossing is shorter than those two edges"
