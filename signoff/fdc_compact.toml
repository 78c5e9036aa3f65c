# Release 1.5, the compact P = 6 block: release 1.4's design, function and targets in the chip's smaller slot
# (323.136 x 201.960 um), a footprint of its own with its own supply feed points.
include = ["signoff/fdc_compact.limits.toml", "signoff/fdc_compact_bumps.toml"]
design = "design_lp.json"

[vars]
build = "build/compact"

[files]
synth = "$build/synth/fdc.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

[limits]
# The limits plan 168,000 cells, twice the estimate, since synthesis settings alone move a count by half.
# A bar of 0.75 x 168,000 = 126,000 synthesized cells keeps 1.5 times the estimate of 84,000 at P = 6.
size_ratio = 0.75

[[mode]]
name = "func"
sdc = ["constraints/fdc_func.sdc"]
# The core period, in ps, which the constraints read
vars = { FDC_CLK_PERIOD_PS = "714" }

[[mode]]
name = "shift"
sdc = ["constraints/fdc_shift.sdc"]

# Ports that the specification budgets in one mode only, and the scan ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
input_pct = [0, 20]
output_pct = [0, 20]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins into their own domain's reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_apb.request", "u_csr.u_core.acknowledge", "u_core_reset.sync_stage[1]"]
reason = "four-phase request and acknowledge levels, and the core reset seen by the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_apb.request_write", "u_csr.u_apb.request_index", "u_csr.u_apb.request_data"]
reason = "held in pclk registers while the request is up; the core takes them when its synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core.response_error", "u_csr.u_core.response_data"]
reason = "held in clk registers while the acknowledge is up; the APB side takes them when its synchronised acknowledge rises"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts a transfer in its setup phase and never answers before the access phase, so PENABLE adds nothing"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the block has no protected registers, so APB protection is not used"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[[goal]]
figure = "clock_latency_ns"
max = 0.380

[[goal]]
figure = "clock_skew_ns"
max = 0.060
