# Top sign-off
include = ["signoff/ifma.limits.toml", "flow/ifma/bumps.toml"]
design = "designs/ifma.json"
patience = 6
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/ifma/1_synth.v"
odb = "build/ifma/6_final.odb"
gds = "build/ifma/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifma_shift.sdc"]

# hardened lane tile
[[macro]]
name = "ifma_lane"
lef = "build/ifma/views/ifma_lane.lef"
gds = "build/ifma_lane/6_final.gds"
lib = { slow = "build/ifma/views/ifma_lane_slow.lib", fast = "build/ifma/views/ifma_lane_fast.lib", typical = "build/ifma/views/ifma_lane_typical.lib" }

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"

# unused operand bits
[[allow]]
what = "unread_input"
names = ["op_multiplicand*", "op_multiplier*"]
reason = "only bits 51:0 of each 64-bit multiplicand and multiplier element enter the array"

[[allow]]
what = "unread_input"
names = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb[1]", "axi_wstrb[2]",
  "axi_wstrb[3]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]",
  "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]",
  "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
  "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
  "axi_wdata[31]",
]
reason = "the registers are word aligned and every writable field lies in byte 0, so address bits 1:0, the upper write bytes and their strobes are not read"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the unit answers OKAY (0b00) or SLVERR (0b10) only, so bit 0 of each response is always 0"

[power]
mode = "func"
workload = "test=power_virus"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
