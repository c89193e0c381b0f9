# ============================================================================
# rdv_top.toml  Sign-off configuration of the top level
# ============================================================================
include = "signoff/rdv_top.limits.toml"
design  = "design.json"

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

[[mode]]
name = "func"
sdc  = ["constraints/rdv_top.func.sdc"]
[[mode]]
name = "shift"
sdc  = ["constraints/rdv_top.shift.sdc"]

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
to     = ["u_axi_reset.u_gate_stage1", "u_axi_reset.u_gate_stage2", "u_core_reset.u_gate_stage1",
          "u_core_reset.u_gate_stage2"]
modes  = ["func"]
reason = "rst_n drives the core synchronizer and, ANDed with rst_axi_n, the AXI synchronizer (specification, section 6)"
[[crossing]]
scheme = "reset"
from   = ["rst_axi_n"]
to     = ["u_axi_reset.u_gate_stage1", "u_axi_reset.u_gate_stage2"]
modes  = ["func"]
reason = "rst_axi_n drives the AXI synchronizer alone (specification, section 6)"

# Power sources, written by scripts/bump_sources.py from the routed top
# 55 VDD and 55 VSS bumps, 48.4 x 50.0 um a rail, 16 um pads
[power]
sources.VDD = [
  ["M9", 39.864, 16.480],
  ["M9", 39.864, 59.680],
  ["M9", 39.864, 70.480],
  ["M9", 39.864, 113.680],
  ["M9", 39.864, 124.480],
  ["M9", 39.864, 167.680],
  ["M9", 39.864, 210.880],
  ["M9", 39.864, 221.680],
  ["M9", 83.064, 16.480],
  ["M9", 93.864, 16.480],
  ["M9", 83.064, 59.680],
  ["M9", 83.064, 70.480],
  ["M9", 93.864, 59.680],
  ["M9", 93.864, 70.480],
  ["M9", 83.064, 113.680],
  ["M9", 83.064, 124.480],
  ["M9", 93.864, 113.680],
  ["M9", 93.864, 124.480],
  ["M9", 83.064, 167.680],
  ["M9", 93.864, 167.680],
  ["M9", 83.064, 210.880],
  ["M9", 83.064, 221.680],
  ["M9", 93.864, 210.880],
  ["M9", 93.864, 221.680],
  ["M9", 137.064, 16.480],
  ["M9", 137.064, 59.680],
  ["M9", 137.064, 70.480],
  ["M9", 137.064, 113.680],
  ["M9", 137.064, 124.480],
  ["M9", 137.064, 167.680],
  ["M9", 137.064, 210.880],
  ["M9", 137.064, 221.680],
  ["M9", 180.264, 16.480],
  ["M9", 191.064, 16.480],
  ["M9", 180.264, 59.680],
  ["M9", 180.264, 70.480],
  ["M9", 191.064, 59.680],
  ["M9", 191.064, 70.480],
  ["M9", 180.264, 113.680],
  ["M9", 180.264, 124.480],
  ["M9", 191.064, 113.680],
  ["M9", 191.064, 124.480],
  ["M9", 180.264, 167.680],
  ["M9", 191.064, 167.680],
  ["M9", 180.264, 210.880],
  ["M9", 180.264, 221.680],
  ["M9", 191.064, 210.880],
  ["M9", 191.064, 221.680],
  ["M9", 234.264, 16.480],
  ["M9", 234.264, 59.680],
  ["M9", 234.264, 70.480],
  ["M9", 234.264, 113.680],
  ["M9", 234.264, 124.480],
  ["M9", 234.264, 167.680],
  ["M9", 234.264, 210.880],
  ["M9", 234.264, 221.680],
  ["M9", 277.464, 16.480],
  ["M9", 288.264, 16.480],
  ["M9", 277.464, 59.680],
  ["M9", 277.464, 70.480],
  ["M9", 288.264, 59.680],
  ["M9", 288.264, 70.480],
  ["M9", 277.464, 113.680],
  ["M9", 277.464, 124.480],
  ["M9", 288.264, 113.680],
  ["M9", 288.264, 124.480],
  ["M9", 277.464, 167.680],
  ["M9", 288.264, 167.680],
  ["M9", 277.464, 210.880],
  ["M9", 277.464, 221.680],
  ["M9", 288.264, 210.880],
  ["M9", 288.264, 221.680],
  ["M9", 331.464, 16.480],
  ["M9", 331.464, 59.680],
  ["M9", 331.464, 70.480],
  ["M9", 331.464, 113.680],
  ["M9", 331.464, 124.480],
  ["M9", 331.464, 167.680],
  ["M9", 331.464, 210.880],
  ["M9", 331.464, 221.680],
  ["M9", 374.664, 16.480],
  ["M9", 385.464, 16.480],
  ["M9", 374.664, 59.680],
  ["M9", 374.664, 70.480],
  ["M9", 385.464, 59.680],
  ["M9", 385.464, 70.480],
  ["M9", 374.664, 113.680],
  ["M9", 374.664, 124.480],
  ["M9", 385.464, 113.680],
  ["M9", 385.464, 124.480],
  ["M9", 374.664, 167.680],
  ["M9", 385.464, 167.680],
  ["M9", 374.664, 210.880],
  ["M9", 374.664, 221.680],
  ["M9", 385.464, 210.880],
  ["M9", 385.464, 221.680],
  ["M9", 428.664, 16.480],
  ["M9", 428.664, 59.680],
  ["M9", 428.664, 70.480],
  ["M9", 428.664, 113.680],
  ["M9", 428.664, 124.480],
  ["M9", 428.664, 167.680],
  ["M9", 428.664, 210.880],
  ["M9", 428.664, 221.680],
  ["M9", 471.864, 16.480],
  ["M9", 482.664, 16.480],
  ["M9", 471.864, 59.680],
  ["M9", 471.864, 70.480],
  ["M9", 482.664, 59.680],
  ["M9", 482.664, 70.480],
  ["M9", 471.864, 113.680],
  ["M9", 471.864, 124.480],
  ["M9", 482.664, 113.680],
  ["M9", 482.664, 124.480],
  ["M9", 471.864, 167.680],
  ["M9", 482.664, 167.680],
  ["M9", 471.864, 210.880],
  ["M9", 471.864, 221.680],
  ["M9", 482.664, 210.880],
  ["M9", 482.664, 221.680],
  ["M9", 525.864, 16.480],
  ["M9", 525.864, 59.680],
  ["M9", 525.864, 70.480],
  ["M9", 525.864, 113.680],
  ["M9", 525.864, 124.480],
  ["M9", 525.864, 167.680],
  ["M9", 525.864, 210.880],
  ["M9", 525.864, 221.680],
]
sources.VSS = [
  ["M9", 58.864, 13.880],
  ["M9", 58.864, 24.680],
  ["M9", 69.664, 13.880],
  ["M9", 69.664, 24.680],
  ["M9", 58.864, 67.880],
  ["M9", 69.664, 67.880],
  ["M9", 58.864, 111.080],
  ["M9", 58.864, 121.880],
  ["M9", 69.664, 111.080],
  ["M9", 69.664, 121.880],
  ["M9", 58.864, 165.080],
  ["M9", 69.664, 165.080],
  ["M9", 58.864, 219.080],
  ["M9", 69.664, 219.080],
  ["M9", 112.864, 13.880],
  ["M9", 112.864, 24.680],
  ["M9", 112.864, 67.880],
  ["M9", 112.864, 111.080],
  ["M9", 112.864, 121.880],
  ["M9", 112.864, 165.080],
  ["M9", 112.864, 219.080],
  ["M9", 156.064, 13.880],
  ["M9", 156.064, 24.680],
  ["M9", 166.864, 13.880],
  ["M9", 166.864, 24.680],
  ["M9", 156.064, 67.880],
  ["M9", 166.864, 67.880],
  ["M9", 156.064, 111.080],
  ["M9", 156.064, 121.880],
  ["M9", 166.864, 111.080],
  ["M9", 166.864, 121.880],
  ["M9", 156.064, 165.080],
  ["M9", 166.864, 165.080],
  ["M9", 156.064, 219.080],
  ["M9", 166.864, 219.080],
  ["M9", 210.064, 13.880],
  ["M9", 210.064, 24.680],
  ["M9", 210.064, 67.880],
  ["M9", 210.064, 111.080],
  ["M9", 210.064, 121.880],
  ["M9", 210.064, 165.080],
  ["M9", 210.064, 219.080],
  ["M9", 253.264, 13.880],
  ["M9", 253.264, 24.680],
  ["M9", 264.064, 13.880],
  ["M9", 264.064, 24.680],
  ["M9", 253.264, 67.880],
  ["M9", 264.064, 67.880],
  ["M9", 253.264, 111.080],
  ["M9", 253.264, 121.880],
  ["M9", 264.064, 111.080],
  ["M9", 264.064, 121.880],
  ["M9", 253.264, 165.080],
  ["M9", 264.064, 165.080],
  ["M9", 253.264, 219.080],
  ["M9", 264.064, 219.080],
  ["M9", 307.264, 13.880],
  ["M9", 307.264, 24.680],
  ["M9", 307.264, 67.880],
  ["M9", 307.264, 111.080],
  ["M9", 307.264, 121.880],
  ["M9", 307.264, 165.080],
  ["M9", 307.264, 219.080],
  ["M9", 350.464, 13.880],
  ["M9", 350.464, 24.680],
  ["M9", 361.264, 13.880],
  ["M9", 361.264, 24.680],
  ["M9", 350.464, 67.880],
  ["M9", 361.264, 67.880],
  ["M9", 350.464, 111.080],
  ["M9", 350.464, 121.880],
  ["M9", 361.264, 111.080],
  ["M9", 361.264, 121.880],
  ["M9", 350.464, 165.080],
  ["M9", 361.264, 165.080],
  ["M9", 350.464, 219.080],
  ["M9", 361.264, 219.080],
  ["M9", 404.464, 13.880],
  ["M9", 404.464, 24.680],
  ["M9", 404.464, 67.880],
  ["M9", 404.464, 111.080],
  ["M9", 404.464, 121.880],
  ["M9", 404.464, 165.080],
  ["M9", 404.464, 219.080],
  ["M9", 447.664, 13.880],
  ["M9", 447.664, 24.680],
  ["M9", 458.464, 13.880],
  ["M9", 458.464, 24.680],
  ["M9", 447.664, 67.880],
  ["M9", 458.464, 67.880],
  ["M9", 447.664, 111.080],
  ["M9", 447.664, 121.880],
  ["M9", 458.464, 111.080],
  ["M9", 458.464, 121.880],
  ["M9", 447.664, 165.080],
  ["M9", 458.464, 165.080],
  ["M9", 447.664, 219.080],
  ["M9", 458.464, 219.080],
  ["M9", 501.664, 13.880],
  ["M9", 501.664, 24.680],
  ["M9", 501.664, 67.880],
  ["M9", 501.664, 111.080],
  ["M9", 501.664, 121.880],
  ["M9", 501.664, 165.080],
  ["M9", 501.664, 219.080],
  ["M9", 544.864, 13.880],
  ["M9", 544.864, 24.680],
  ["M9", 544.864, 67.880],
  ["M9", 544.864, 111.080],
  ["M9", 544.864, 121.880],
  ["M9", 544.864, 165.080],
  ["M9", 544.864, 219.080],
]
# End of power sources
