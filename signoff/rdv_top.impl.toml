# ============================================================================
# rdv_top.impl.toml  The top's implementation, as both grades sign it off
# ============================================================================
# rdv_top.toml (900 MHz) and rdv_top_1ghz.toml (1.0 GHz) include this
# file: one layout, the slice's views, memories, allowances,
# crossings and supply sources. Each grade's file
# adds its limits, design file, modes and port budgets.

# clk_axi is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "clk_axi"]]

[files]
synth = "build/rdv_top/synth/synth.v"
def   = "build/rdv_top/final.def"
gds   = "build/rdv_top/final.gds"

# Restricted view
[[corner]]
name = "SS"
lib  = ["build/view/lib/SS/*.lib"]
[[corner]]
name = "TT"
lib  = ["build/view/lib/TT/*.lib"]
[[corner]]
name = "FF"
lib  = ["build/view/lib/FF/*.lib"]

# Clock and reset pins, which the port budgets leave out
[[timing.port]]
name = "clk*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Hardened slice and its memories
[[macro]]
name = "rdv_slice"
lef  = "build/rdv_slice/rdv_slice.lef"
gds  = "build/rdv_slice/final.gds"
lib  = { SS = "build/rdv_slice/rdv_slice_SS.lib", TT = "build/rdv_slice/rdv_slice_TT.lib", FF = "build/rdv_slice/rdv_slice_FF.lib" }
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Ports that the register map leaves unused
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[16]", "axi_wdata[17]",
          "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
          "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "address bits 1:0 are ignored and no writable field lies above bit 15, as the interface specification, section 7.1, states"
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is 0 (interface specification, section 7.1)"

# Each reset asserts its port gates asynchronously and is released through
# its synchronizer; scan_mode bypasses both in the test modes.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_gate_stage1", "u_core_reset.u_gate_stage2"]
modes  = ["func"]
reason = "rst_n drives the core synchronizer alone (specification, section 6)"
[[crossing]]
scheme = "reset"
from   = ["rst_axi_n"]
to     = ["u_axi_reset.u_gate_stage1", "u_axi_reset.u_gate_stage2"]
modes  = ["func"]
reason = "rst_axi_n drives the AXI synchronizer alone (specification, section 6)"

# Power sources, written by scripts/bump_sources.py from the routed top
# 40 VDD and 36 VSS bumps, 48 x 50 um a rail, 16 um pads
[power]
sources.VDD = [
  ["M9", 29.064, 27.280],
  ["M9", 29.064, 70.480],
  ["M9", 29.064, 81.280],
  ["M9", 29.064, 124.480],
  ["M9", 29.064, 178.480],
  ["M9", 72.264, 27.280],
  ["M9", 83.064, 27.280],
  ["M9", 72.264, 70.480],
  ["M9", 72.264, 81.280],
  ["M9", 83.064, 70.480],
  ["M9", 83.064, 81.280],
  ["M9", 72.264, 124.480],
  ["M9", 83.064, 124.480],
  ["M9", 72.264, 178.480],
  ["M9", 83.064, 178.480],
  ["M9", 126.264, 27.280],
  ["M9", 126.264, 70.480],
  ["M9", 126.264, 81.280],
  ["M9", 126.264, 124.480],
  ["M9", 126.264, 178.480],
  ["M9", 169.464, 27.280],
  ["M9", 169.464, 70.480],
  ["M9", 169.464, 81.280],
  ["M9", 169.464, 124.480],
  ["M9", 169.464, 178.480],
  ["M9", 212.664, 27.280],
  ["M9", 223.464, 27.280],
  ["M9", 212.664, 70.480],
  ["M9", 212.664, 81.280],
  ["M9", 223.464, 70.480],
  ["M9", 223.464, 81.280],
  ["M9", 212.664, 124.480],
  ["M9", 223.464, 124.480],
  ["M9", 212.664, 178.480],
  ["M9", 223.464, 178.480],
  ["M9", 266.664, 27.280],
  ["M9", 266.664, 70.480],
  ["M9", 266.664, 81.280],
  ["M9", 266.664, 124.480],
  ["M9", 266.664, 178.480],
  ["M9", 309.864, 27.280],
  ["M9", 320.664, 27.280],
  ["M9", 309.864, 70.480],
  ["M9", 309.864, 81.280],
  ["M9", 320.664, 70.480],
  ["M9", 320.664, 81.280],
  ["M9", 309.864, 124.480],
  ["M9", 320.664, 124.480],
  ["M9", 309.864, 178.480],
  ["M9", 320.664, 178.480],
  ["M9", 363.864, 27.280],
  ["M9", 363.864, 70.480],
  ["M9", 363.864, 81.280],
  ["M9", 363.864, 124.480],
  ["M9", 363.864, 178.480],
  ["M9", 407.064, 27.280],
  ["M9", 417.864, 27.280],
  ["M9", 407.064, 70.480],
  ["M9", 407.064, 81.280],
  ["M9", 417.864, 70.480],
  ["M9", 417.864, 81.280],
  ["M9", 407.064, 124.480],
  ["M9", 417.864, 124.480],
  ["M9", 407.064, 178.480],
  ["M9", 417.864, 178.480],
  ["M9", 461.064, 27.280],
  ["M9", 461.064, 70.480],
  ["M9", 461.064, 81.280],
  ["M9", 461.064, 124.480],
  ["M9", 461.064, 178.480],
]
sources.VSS = [
  ["M9", 48.064, 24.680],
  ["M9", 58.864, 24.680],
  ["M9", 48.064, 78.680],
  ["M9", 58.864, 78.680],
  ["M9", 48.064, 121.880],
  ["M9", 48.064, 132.680],
  ["M9", 58.864, 121.880],
  ["M9", 58.864, 132.680],
  ["M9", 48.064, 175.880],
  ["M9", 58.864, 175.880],
  ["M9", 102.064, 24.680],
  ["M9", 102.064, 78.680],
  ["M9", 102.064, 121.880],
  ["M9", 102.064, 132.680],
  ["M9", 102.064, 175.880],
  ["M9", 145.264, 24.680],
  ["M9", 145.264, 78.680],
  ["M9", 145.264, 121.880],
  ["M9", 145.264, 132.680],
  ["M9", 145.264, 175.880],
  ["M9", 188.464, 24.680],
  ["M9", 199.264, 24.680],
  ["M9", 188.464, 78.680],
  ["M9", 199.264, 78.680],
  ["M9", 188.464, 121.880],
  ["M9", 188.464, 132.680],
  ["M9", 199.264, 121.880],
  ["M9", 199.264, 132.680],
  ["M9", 188.464, 175.880],
  ["M9", 199.264, 175.880],
  ["M9", 242.464, 24.680],
  ["M9", 242.464, 78.680],
  ["M9", 242.464, 121.880],
  ["M9", 242.464, 132.680],
  ["M9", 242.464, 175.880],
  ["M9", 285.664, 24.680],
  ["M9", 296.464, 24.680],
  ["M9", 285.664, 78.680],
  ["M9", 296.464, 78.680],
  ["M9", 285.664, 121.880],
  ["M9", 285.664, 132.680],
  ["M9", 296.464, 121.880],
  ["M9", 296.464, 132.680],
  ["M9", 285.664, 175.880],
  ["M9", 296.464, 175.880],
  ["M9", 339.664, 24.680],
  ["M9", 339.664, 78.680],
  ["M9", 339.664, 121.880],
  ["M9", 339.664, 132.680],
  ["M9", 339.664, 175.880],
  ["M9", 382.864, 24.680],
  ["M9", 393.664, 24.680],
  ["M9", 382.864, 78.680],
  ["M9", 393.664, 78.680],
  ["M9", 382.864, 121.880],
  ["M9", 382.864, 132.680],
  ["M9", 393.664, 121.880],
  ["M9", 393.664, 132.680],
  ["M9", 382.864, 175.880],
  ["M9", 393.664, 175.880],
  ["M9", 436.864, 24.680],
  ["M9", 436.864, 78.680],
  ["M9", 436.864, 121.880],
  ["M9", 436.864, 132.680],
  ["M9", 436.864, 175.880],
]
# End of power sources
