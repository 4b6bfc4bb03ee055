kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.2, fakeram7_128x64 = 1.5, fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.1, fakeram7_64x28 = 0.6 }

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

[[goal]]
figure = "bench_burst_ops_per_100_cycles"
min = 50

# OUTLINE AT RTL FREEZE
# 164.43 x 109.62 um
[[goal]]
figure = "die_area_um2"
max = 18025

# POWER ON THE SUSTAINED WORKLOAD
# Release 1.1 drew 100.5 mW an engine (engine-rel11), most of it at the memories' clock pins, which
# toggle in every cycle while each pipeline takes one operation in six.
[[goal]]
figure = "power_mw"
max = 72
