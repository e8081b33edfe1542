# Mullingar-IFMA top: the specification's limits
kind = "block"
kit = "asap7"

# twice the top's own estimate of 15,000 cells
cells = 30000

# core clock 1.2 GHz, AXI4-Lite clock 600 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# operands from the register file read
[[timing.port]]
name = "op_multiplicand*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "op_multiplier*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "op_accumulator*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# results to writeback and bypass
[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite on axi_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# handshake with the distant scheduler, and every other port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# tester in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# 3% at 1.25 times power-virus power, shared 0.75% tile and 2.25% top;
# signoff runs at 1.0 times the workload's power, so 2.25 / 1.25
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# outline fixed at RTL freeze: 350.676 x 191.970 um, two rows of four tiles around the spine
[[goal]]
figure = "die_area_um2"
max = 67319.3

# one 512-bit op per cycle in the power-virus run
[[goal]]
figure = "bench_ops_per_cycle"
min = 1.0
