# Lane tile sign-off
include = ["signoff/ifma_lane.limits.toml", "flow/ifma_lane/landings.toml"]
design = "designs/ifma_lane.json"
patience = 4

[files]
synth = "build/ifma_lane/1_synth.v"
odb = "build/ifma_lane/6_final.odb"
gds = "build/ifma_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifma_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifma_lane_shift.sdc"]

# Port budgets, the tile's share of the top's (derived in constraints/ifma_lane.sdc)
[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "result_data*"
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"

[power]
mode = "func"
workload = "test=power_virus"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
