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

[power]
mode = "func"
workload = "test=power_virus"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
