kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 6.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_gsps_per_lane"
min = 132.0

[[goal]]
figure = "die_area_um2"
max = 82500.0
