include = "signoff/fdc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/fdc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[limits]
# 0.75 x 168,000 = 126,000 synthesized cells, 1.5 times the planned 84,000
size_ratio = 0.75

[[mode]]
name = "func"
sdc = ["constraints/fdc_func.sdc"]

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
[power]
# Bumps 50 um apart for each rail, 16 um pads over the M9 straps, VSS offset by 25 um in both directions
sources.VDD = [["M9", 17.024, 25.0], ["M9", 25.024, 25.0], ["M9", 73.024, 25.0], ["M9", 81.024, 25.0], ["M9", 121.024, 25.0], ["M9", 129.024, 25.0], ["M9", 169.024, 25.0], ["M9", 177.024, 25.0], ["M9", 217.024, 25.0], ["M9", 225.024, 25.0], ["M9", 273.024, 25.0], ["M9", 281.024, 25.0], ["M9", 321.024, 25.0], ["M9", 329.024, 25.0], ["M9", 17.024, 75.0], ["M9", 25.024, 75.0], ["M9", 73.024, 75.0], ["M9", 81.024, 75.0], ["M9", 121.024, 75.0], ["M9", 129.024, 75.0], ["M9", 169.024, 75.0], ["M9", 177.024, 75.0], ["M9", 217.024, 75.0], ["M9", 225.024, 75.0], ["M9", 273.024, 75.0], ["M9", 281.024, 75.0], ["M9", 321.024, 75.0], ["M9", 329.024, 75.0], ["M9", 17.024, 125.0], ["M9", 25.024, 125.0], ["M9", 73.024, 125.0], ["M9", 81.024, 125.0], ["M9", 121.024, 125.0], ["M9", 129.024, 125.0], ["M9", 169.024, 125.0], ["M9", 177.024, 125.0], ["M9", 217.024, 125.0], ["M9", 225.024, 125.0], ["M9", 273.024, 125.0], ["M9", 281.024, 125.0], ["M9", 321.024, 125.0], ["M9", 329.024, 125.0], ["M9", 17.024, 175.0], ["M9", 25.024, 175.0], ["M9", 73.024, 175.0], ["M9", 81.024, 175.0], ["M9", 121.024, 175.0], ["M9", 129.024, 175.0], ["M9", 169.024, 175.0], ["M9", 177.024, 175.0], ["M9", 217.024, 175.0], ["M9", 225.024, 175.0], ["M9", 273.024, 175.0], ["M9", 281.024, 175.0], ["M9", 321.024, 175.0], ["M9", 329.024, 175.0]]
sources.VSS = [["M9", 45.024, 50.0], ["M9", 53.024, 50.0], ["M9", 93.024, 50.0], ["M9", 101.024, 50.0], ["M9", 149.024, 50.0], ["M9", 157.024, 50.0], ["M9", 197.024, 50.0], ["M9", 205.024, 50.0], ["M9", 245.024, 50.0], ["M9", 253.024, 50.0], ["M9", 293.024, 50.0], ["M9", 301.024, 50.0], ["M9", 45.024, 100.0], ["M9", 53.024, 100.0], ["M9", 93.024, 100.0], ["M9", 101.024, 100.0], ["M9", 149.024, 100.0], ["M9", 157.024, 100.0], ["M9", 197.024, 100.0], ["M9", 205.024, 100.0], ["M9", 245.024, 100.0], ["M9", 253.024, 100.0], ["M9", 293.024, 100.0], ["M9", 301.024, 100.0], ["M9", 45.024, 150.0], ["M9", 53.024, 150.0], ["M9", 93.024, 150.0], ["M9", 101.024, 150.0], ["M9", 149.024, 150.0], ["M9", 157.024, 150.0], ["M9", 197.024, 150.0], ["M9", 205.024, 150.0], ["M9", 245.024, 150.0], ["M9", 253.024, 150.0], ["M9", 293.024, 150.0], ["M9", 301.024, 150.0], ["M9", 45.024, 200.0], ["M9", 53.024, 200.0], ["M9", 93.024, 200.0], ["M9", 101.024, 200.0], ["M9", 149.024, 200.0], ["M9", 157.024, 200.0], ["M9", 197.024, 200.0], ["M9", 205.024, 200.0], ["M9", 245.024, 200.0], ["M9", 253.024, 200.0], ["M9", 293.024, 200.0], ["M9", 301.024, 200.0]]
