# Mullingar-IFMA lane tile: the specification's limits
kind = "block"
kit = "asap7"

# twice the tile's estimate of 28,000 cells
cells = 56000

# core clock 1.2 GHz in func, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# 3% at 1.25 times power-virus power, shared 0.75% tile and 2.25% top;
# signoff runs at 1.0 times the workload's power, so 0.75 / 1.25
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline fixed at RTL freeze: 77.544 x 77.220 um, 52% utilization at global placement
[[goal]]
figure = "die_area_um2"
max = 5988.0
