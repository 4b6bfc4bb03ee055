kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# SPEED GRADE 1.25 GHz
# The core clock of the faster grade: 800 ps, against 853 ps (1171.875 MHz) before. Every other
# figure, the port budgets in ns among them, stays as it was.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["ev*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
load_ff = 4

[[timing.port]]
name = ["up*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
load_ff = 12

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_lane_accept_pct"
min = 100

[[goal]]
figure = "bench_burst_ops_per_100_cycles"
min = 50

[[goal]]
figure = "bench_latency_cycles"
max = 15

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# OUTLINE AT RTL FREEZE
# 559.872 x 233.28 um
[[goal]]
figure = "die_area_um2"
max = 130608

# POWER ON THE SUSTAINED WORKLOAD
# Six engines at 72 mW and the top's own logic.
[[goal]]
figure = "power_mw"
max = 440
