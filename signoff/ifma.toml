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
names = [
  "op_multiplicand[52]", "op_multiplicand[53]", "op_multiplicand[54]", "op_multiplicand[55]", "op_multiplicand[56]", "op_multiplicand[57]",
  "op_multiplicand[58]", "op_multiplicand[59]", "op_multiplicand[60]", "op_multiplicand[61]", "op_multiplicand[62]", "op_multiplicand[63]",
  "op_multiplicand[116]", "op_multiplicand[117]", "op_multiplicand[118]", "op_multiplicand[119]", "op_multiplicand[120]", "op_multiplicand[121]",
  "op_multiplicand[122]", "op_multiplicand[123]", "op_multiplicand[124]", "op_multiplicand[125]", "op_multiplicand[126]", "op_multiplicand[127]",
  "op_multiplicand[180]", "op_multiplicand[181]", "op_multiplicand[182]", "op_multiplicand[183]", "op_multiplicand[184]", "op_multiplicand[185]",
  "op_multiplicand[186]", "op_multiplicand[187]", "op_multiplicand[188]", "op_multiplicand[189]", "op_multiplicand[190]", "op_multiplicand[191]",
  "op_multiplicand[244]", "op_multiplicand[245]", "op_multiplicand[246]", "op_multiplicand[247]", "op_multiplicand[248]", "op_multiplicand[249]",
  "op_multiplicand[250]", "op_multiplicand[251]", "op_multiplicand[252]", "op_multiplicand[253]", "op_multiplicand[254]", "op_multiplicand[255]",
  "op_multiplicand[308]", "op_multiplicand[309]", "op_multiplicand[310]", "op_multiplicand[311]", "op_multiplicand[312]", "op_multiplicand[313]",
  "op_multiplicand[314]", "op_multiplicand[315]", "op_multiplicand[316]", "op_multiplicand[317]", "op_multiplicand[318]", "op_multiplicand[319]",
  "op_multiplicand[372]", "op_multiplicand[373]", "op_multiplicand[374]", "op_multiplicand[375]", "op_multiplicand[376]", "op_multiplicand[377]",
  "op_multiplicand[378]", "op_multiplicand[379]", "op_multiplicand[380]", "op_multiplicand[381]", "op_multiplicand[382]", "op_multiplicand[383]",
  "op_multiplicand[436]", "op_multiplicand[437]", "op_multiplicand[438]", "op_multiplicand[439]", "op_multiplicand[440]", "op_multiplicand[441]",
  "op_multiplicand[442]", "op_multiplicand[443]", "op_multiplicand[444]", "op_multiplicand[445]", "op_multiplicand[446]", "op_multiplicand[447]",
  "op_multiplicand[500]", "op_multiplicand[501]", "op_multiplicand[502]", "op_multiplicand[503]", "op_multiplicand[504]", "op_multiplicand[505]",
  "op_multiplicand[506]", "op_multiplicand[507]", "op_multiplicand[508]", "op_multiplicand[509]", "op_multiplicand[510]", "op_multiplicand[511]",
  "op_multiplier[52]", "op_multiplier[53]", "op_multiplier[54]", "op_multiplier[55]", "op_multiplier[56]", "op_multiplier[57]",
  "op_multiplier[58]", "op_multiplier[59]", "op_multiplier[60]", "op_multiplier[61]", "op_multiplier[62]", "op_multiplier[63]",
  "op_multiplier[116]", "op_multiplier[117]", "op_multiplier[118]", "op_multiplier[119]", "op_multiplier[120]", "op_multiplier[121]",
  "op_multiplier[122]", "op_multiplier[123]", "op_multiplier[124]", "op_multiplier[125]", "op_multiplier[126]", "op_multiplier[127]",
  "op_multiplier[180]", "op_multiplier[181]", "op_multiplier[182]", "op_multiplier[183]", "op_multiplier[184]", "op_multiplier[185]",
  "op_multiplier[186]", "op_multiplier[187]", "op_multiplier[188]", "op_multiplier[189]", "op_multiplier[190]", "op_multiplier[191]",
  "op_multiplier[244]", "op_multiplier[245]", "op_multiplier[246]", "op_multiplier[247]", "op_multiplier[248]", "op_multiplier[249]",
  "op_multiplier[250]", "op_multiplier[251]", "op_multiplier[252]", "op_multiplier[253]", "op_multiplier[254]", "op_multiplier[255]",
  "op_multiplier[308]", "op_multiplier[309]", "op_multiplier[310]", "op_multiplier[311]", "op_multiplier[312]", "op_multiplier[313]",
  "op_multiplier[314]", "op_multiplier[315]", "op_multiplier[316]", "op_multiplier[317]", "op_multiplier[318]", "op_multiplier[319]",
  "op_multiplier[372]", "op_multiplier[373]", "op_multiplier[374]", "op_multiplier[375]", "op_multiplier[376]", "op_multiplier[377]",
  "op_multiplier[378]", "op_multiplier[379]", "op_multiplier[380]", "op_multiplier[381]", "op_multiplier[382]", "op_multiplier[383]",
  "op_multiplier[436]", "op_multiplier[437]", "op_multiplier[438]", "op_multiplier[439]", "op_multiplier[440]", "op_multiplier[441]",
  "op_multiplier[442]", "op_multiplier[443]", "op_multiplier[444]", "op_multiplier[445]", "op_multiplier[446]", "op_multiplier[447]",
  "op_multiplier[500]", "op_multiplier[501]", "op_multiplier[502]", "op_multiplier[503]", "op_multiplier[504]", "op_multiplier[505]",
  "op_multiplier[506]", "op_multiplier[507]", "op_multiplier[508]", "op_multiplier[509]", "op_multiplier[510]", "op_multiplier[511]",
]
reason = "only bits 51:0 of each 64-bit multiplicand and multiplier element enter the array; these are bits 63:52 of each of the eight elements"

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
