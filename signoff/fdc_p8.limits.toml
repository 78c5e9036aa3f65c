kind = "block"
kit = "asap7"
# P = 8: about 98,500 cells (84,000 at P = 6 and two more partitions of about 7,250), planned at twice that
cells = 197000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram_256x128 = 3.0
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7143

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_throughput_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 640

# Outline of the first full pass: 368.064 x 230.040 um, 1.6:1, at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 84670
