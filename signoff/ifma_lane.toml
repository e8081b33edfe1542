# Lane tile sign-off
include = "signoff/ifma_lane.limits.toml"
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

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"

[power]
mode = "func"
workload = "test=power_virus"
