include = ["signoff/fdc.limits.toml", "signoff/fdc_bumps.toml"]
design = "design_eco.json"

[vars]
build = "build/eco"
base = "build/base"

[files]
synth = "$build/synth/fdc.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

# The read-to-clear counters, the set tag at the lock and the output high-water reports are a metal-only
# change of the signed-off base: spare cells take the new logic, and only the nets whose pins changed are
# routed again, on M1 to M4. Four of those nets also ran on M5 to M7 in the base, and their wiring there is
# removed, so M8 and above and their vias are held.
[frozen]
start = "$base/flow/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]

[limits]
# The limits plan 168,000 cells, twice the estimate, since synthesis settings alone move a count by half.
# A bar of 0.75 x 168,000 = 126,000 synthesized cells keeps 1.5 times the estimate of 84,000 at P = 6.
size_ratio = 0.75

# Power is taken in streaming operation: over the whole frames after every lane reaches the output, whose
# start and end edges the workload run prints.
[power]
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/fdc_func.sdc"]
# The core period of the 1.4 GHz grade, in ps, which the constraints read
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

# The change adds, removes, resizes and moves no cell, and leaves the clock tree as it was in the base.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
