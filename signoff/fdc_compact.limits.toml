kind = "block"
kit = "asap7"
# Release 1.4's RTL at P = 6, about 84,000 cells, planned at twice that
cells = 168000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power in streaming operation, over the whole frames that the workload run marks
[power]
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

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

# Release 1.4 at 70% utilization of its synthesized cell and macro area: 323.136 x 201.960 um, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 65300

# At most 0.9 times release 1.2's 262.5 mW in streaming operation at P = 6
[[goal]]
figure = "power_mw"
max = 236.2
