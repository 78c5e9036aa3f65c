include = "signoff/fdc.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/fdc.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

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
# Bumps 50 um apart for each rail in rows 50 um apart, the two rails alternating every 25 um along a row.
# Each 16 um pad joins the M9 straps of its rail that pass under it, at four points along each.
sources.VDD = [["M9", 17.024, 19.0], ["M9", 17.024, 23.0], ["M9", 17.024, 27.0], ["M9", 17.024, 31.0], ["M9", 25.024, 19.0], ["M9", 25.024, 23.0], ["M9", 25.024, 27.0], ["M9", 25.024, 31.0], ["M9", 73.024, 19.0], ["M9", 73.024, 23.0], ["M9", 73.024, 27.0], ["M9", 73.024, 31.0], ["M9", 81.024, 19.0], ["M9", 81.024, 23.0], ["M9", 81.024, 27.0], ["M9", 81.024, 31.0], ["M9", 121.024, 19.0], ["M9", 121.024, 23.0], ["M9", 121.024, 27.0], ["M9", 121.024, 31.0], ["M9", 129.024, 19.0], ["M9", 129.024, 23.0], ["M9", 129.024, 27.0], ["M9", 129.024, 31.0], ["M9", 169.024, 19.0], ["M9", 169.024, 23.0], ["M9", 169.024, 27.0], ["M9", 169.024, 31.0], ["M9", 177.024, 19.0], ["M9", 177.024, 23.0], ["M9", 177.024, 27.0], ["M9", 177.024, 31.0], ["M9", 217.024, 19.0], ["M9", 217.024, 23.0], ["M9", 217.024, 27.0], ["M9", 217.024, 31.0], ["M9", 225.024, 19.0], ["M9", 225.024, 23.0], ["M9", 225.024, 27.0], ["M9", 225.024, 31.0], ["M9", 273.024, 19.0], ["M9", 273.024, 23.0], ["M9", 273.024, 27.0], ["M9", 273.024, 31.0], ["M9", 281.024, 19.0], ["M9", 281.024, 23.0], ["M9", 281.024, 27.0], ["M9", 281.024, 31.0], ["M9", 321.024, 19.0], ["M9", 321.024, 23.0], ["M9", 321.024, 27.0], ["M9", 321.024, 31.0], ["M9", 329.024, 19.0], ["M9", 329.024, 23.0], ["M9", 329.024, 27.0], ["M9", 329.024, 31.0], ["M9", 17.024, 69.0], ["M9", 17.024, 73.0], ["M9", 17.024, 77.0], ["M9", 17.024, 81.0], ["M9", 25.024, 69.0], ["M9", 25.024, 73.0], ["M9", 25.024, 77.0], ["M9", 25.024, 81.0], ["M9", 73.024, 69.0], ["M9", 73.024, 73.0], ["M9", 73.024, 77.0], ["M9", 73.024, 81.0], ["M9", 81.024, 69.0], ["M9", 81.024, 73.0], ["M9", 81.024, 77.0], ["M9", 81.024, 81.0], ["M9", 121.024, 69.0], ["M9", 121.024, 73.0], ["M9", 121.024, 77.0], ["M9", 121.024, 81.0], ["M9", 129.024, 69.0], ["M9", 129.024, 73.0], ["M9", 129.024, 77.0], ["M9", 129.024, 81.0], ["M9", 169.024, 69.0], ["M9", 169.024, 73.0], ["M9", 169.024, 77.0], ["M9", 169.024, 81.0], ["M9", 177.024, 69.0], ["M9", 177.024, 73.0], ["M9", 177.024, 77.0], ["M9", 177.024, 81.0], ["M9", 217.024, 69.0], ["M9", 217.024, 73.0], ["M9", 217.024, 77.0], ["M9", 217.024, 81.0], ["M9", 225.024, 69.0], ["M9", 225.024, 73.0], ["M9", 225.024, 77.0], ["M9", 225.024, 81.0], ["M9", 273.024, 69.0], ["M9", 273.024, 73.0], ["M9", 273.024, 77.0], ["M9", 273.024, 81.0], ["M9", 281.024, 69.0], ["M9", 281.024, 73.0], ["M9", 281.024, 77.0], ["M9", 281.024, 81.0], ["M9", 321.024, 69.0], ["M9", 321.024, 73.0], ["M9", 321.024, 77.0], ["M9", 321.024, 81.0], ["M9", 329.024, 69.0], ["M9", 329.024, 73.0], ["M9", 329.024, 77.0], ["M9", 329.024, 81.0], ["M9", 17.024, 119.0], ["M9", 17.024, 123.0], ["M9", 17.024, 127.0], ["M9", 17.024, 131.0], ["M9", 25.024, 119.0], ["M9", 25.024, 123.0], ["M9", 25.024, 127.0], ["M9", 25.024, 131.0], ["M9", 73.024, 119.0], ["M9", 73.024, 123.0], ["M9", 73.024, 127.0], ["M9", 73.024, 131.0], ["M9", 81.024, 119.0], ["M9", 81.024, 123.0], ["M9", 81.024, 127.0], ["M9", 81.024, 131.0], ["M9", 121.024, 119.0], ["M9", 121.024, 123.0], ["M9", 121.024, 127.0], ["M9", 121.024, 131.0], ["M9", 129.024, 119.0], ["M9", 129.024, 123.0], ["M9", 129.024, 127.0], ["M9", 129.024, 131.0], ["M9", 169.024, 119.0], ["M9", 169.024, 123.0], ["M9", 169.024, 127.0], ["M9", 169.024, 131.0], ["M9", 177.024, 119.0], ["M9", 177.024, 123.0], ["M9", 177.024, 127.0], ["M9", 177.024, 131.0], ["M9", 217.024, 119.0], ["M9", 217.024, 123.0], ["M9", 217.024, 127.0], ["M9", 217.024, 131.0], ["M9", 225.024, 119.0], ["M9", 225.024, 123.0], ["M9", 225.024, 127.0], ["M9", 225.024, 131.0], ["M9", 273.024, 119.0], ["M9", 273.024, 123.0], ["M9", 273.024, 127.0], ["M9", 273.024, 131.0], ["M9", 281.024, 119.0], ["M9", 281.024, 123.0], ["M9", 281.024, 127.0], ["M9", 281.024, 131.0], ["M9", 321.024, 119.0], ["M9", 321.024, 123.0], ["M9", 321.024, 127.0], ["M9", 321.024, 131.0], ["M9", 329.024, 119.0], ["M9", 329.024, 123.0], ["M9", 329.024, 127.0], ["M9", 329.024, 131.0], ["M9", 17.024, 169.0], ["M9", 17.024, 173.0], ["M9", 17.024, 177.0], ["M9", 17.024, 181.0], ["M9", 25.024, 169.0], ["M9", 25.024, 173.0], ["M9", 25.024, 177.0], ["M9", 25.024, 181.0], ["M9", 73.024, 169.0], ["M9", 73.024, 173.0], ["M9", 73.024, 177.0], ["M9", 73.024, 181.0], ["M9", 81.024, 169.0], ["M9", 81.024, 173.0], ["M9", 81.024, 177.0], ["M9", 81.024, 181.0], ["M9", 121.024, 169.0], ["M9", 121.024, 173.0], ["M9", 121.024, 177.0], ["M9", 121.024, 181.0], ["M9", 129.024, 169.0], ["M9", 129.024, 173.0], ["M9", 129.024, 177.0], ["M9", 129.024, 181.0], ["M9", 169.024, 169.0], ["M9", 169.024, 173.0], ["M9", 169.024, 177.0], ["M9", 169.024, 181.0], ["M9", 177.024, 169.0], ["M9", 177.024, 173.0], ["M9", 177.024, 177.0], ["M9", 177.024, 181.0], ["M9", 217.024, 169.0], ["M9", 217.024, 173.0], ["M9", 217.024, 177.0], ["M9", 217.024, 181.0], ["M9", 225.024, 169.0], ["M9", 225.024, 173.0], ["M9", 225.024, 177.0], ["M9", 225.024, 181.0], ["M9", 273.024, 169.0], ["M9", 273.024, 173.0], ["M9", 273.024, 177.0], ["M9", 273.024, 181.0], ["M9", 281.024, 169.0], ["M9", 281.024, 173.0], ["M9", 281.024, 177.0], ["M9", 281.024, 181.0], ["M9", 321.024, 169.0], ["M9", 321.024, 173.0], ["M9", 321.024, 177.0], ["M9", 321.024, 181.0], ["M9", 329.024, 169.0], ["M9", 329.024, 173.0], ["M9", 329.024, 177.0], ["M9", 329.024, 181.0]]
sources.VSS = [["M9", 45.024, 19.0], ["M9", 45.024, 23.0], ["M9", 45.024, 27.0], ["M9", 45.024, 31.0], ["M9", 53.024, 19.0], ["M9", 53.024, 23.0], ["M9", 53.024, 27.0], ["M9", 53.024, 31.0], ["M9", 93.024, 19.0], ["M9", 93.024, 23.0], ["M9", 93.024, 27.0], ["M9", 93.024, 31.0], ["M9", 101.024, 19.0], ["M9", 101.024, 23.0], ["M9", 101.024, 27.0], ["M9", 101.024, 31.0], ["M9", 149.024, 19.0], ["M9", 149.024, 23.0], ["M9", 149.024, 27.0], ["M9", 149.024, 31.0], ["M9", 157.024, 19.0], ["M9", 157.024, 23.0], ["M9", 157.024, 27.0], ["M9", 157.024, 31.0], ["M9", 197.024, 19.0], ["M9", 197.024, 23.0], ["M9", 197.024, 27.0], ["M9", 197.024, 31.0], ["M9", 205.024, 19.0], ["M9", 205.024, 23.0], ["M9", 205.024, 27.0], ["M9", 205.024, 31.0], ["M9", 245.024, 19.0], ["M9", 245.024, 23.0], ["M9", 245.024, 27.0], ["M9", 245.024, 31.0], ["M9", 253.024, 19.0], ["M9", 253.024, 23.0], ["M9", 253.024, 27.0], ["M9", 253.024, 31.0], ["M9", 293.024, 19.0], ["M9", 293.024, 23.0], ["M9", 293.024, 27.0], ["M9", 293.024, 31.0], ["M9", 301.024, 19.0], ["M9", 301.024, 23.0], ["M9", 301.024, 27.0], ["M9", 301.024, 31.0], ["M9", 45.024, 69.0], ["M9", 45.024, 73.0], ["M9", 45.024, 77.0], ["M9", 45.024, 81.0], ["M9", 53.024, 69.0], ["M9", 53.024, 73.0], ["M9", 53.024, 77.0], ["M9", 53.024, 81.0], ["M9", 93.024, 69.0], ["M9", 93.024, 73.0], ["M9", 93.024, 77.0], ["M9", 93.024, 81.0], ["M9", 101.024, 69.0], ["M9", 101.024, 73.0], ["M9", 101.024, 77.0], ["M9", 101.024, 81.0], ["M9", 149.024, 69.0], ["M9", 149.024, 73.0], ["M9", 149.024, 77.0], ["M9", 149.024, 81.0], ["M9", 157.024, 69.0], ["M9", 157.024, 73.0], ["M9", 157.024, 77.0], ["M9", 157.024, 81.0], ["M9", 197.024, 69.0], ["M9", 197.024, 73.0], ["M9", 197.024, 77.0], ["M9", 197.024, 81.0], ["M9", 205.024, 69.0], ["M9", 205.024, 73.0], ["M9", 205.024, 77.0], ["M9", 205.024, 81.0], ["M9", 245.024, 69.0], ["M9", 245.024, 73.0], ["M9", 245.024, 77.0], ["M9", 245.024, 81.0], ["M9", 253.024, 69.0], ["M9", 253.024, 73.0], ["M9", 253.024, 77.0], ["M9", 253.024, 81.0], ["M9", 293.024, 69.0], ["M9", 293.024, 73.0], ["M9", 293.024, 77.0], ["M9", 293.024, 81.0], ["M9", 301.024, 69.0], ["M9", 301.024, 73.0], ["M9", 301.024, 77.0], ["M9", 301.024, 81.0], ["M9", 45.024, 119.0], ["M9", 45.024, 123.0], ["M9", 45.024, 127.0], ["M9", 45.024, 131.0], ["M9", 53.024, 119.0], ["M9", 53.024, 123.0], ["M9", 53.024, 127.0], ["M9", 53.024, 131.0], ["M9", 93.024, 119.0], ["M9", 93.024, 123.0], ["M9", 93.024, 127.0], ["M9", 93.024, 131.0], ["M9", 101.024, 119.0], ["M9", 101.024, 123.0], ["M9", 101.024, 127.0], ["M9", 101.024, 131.0], ["M9", 149.024, 119.0], ["M9", 149.024, 123.0], ["M9", 149.024, 127.0], ["M9", 149.024, 131.0], ["M9", 157.024, 119.0], ["M9", 157.024, 123.0], ["M9", 157.024, 127.0], ["M9", 157.024, 131.0], ["M9", 197.024, 119.0], ["M9", 197.024, 123.0], ["M9", 197.024, 127.0], ["M9", 197.024, 131.0], ["M9", 205.024, 119.0], ["M9", 205.024, 123.0], ["M9", 205.024, 127.0], ["M9", 205.024, 131.0], ["M9", 245.024, 119.0], ["M9", 245.024, 123.0], ["M9", 245.024, 127.0], ["M9", 245.024, 131.0], ["M9", 253.024, 119.0], ["M9", 253.024, 123.0], ["M9", 253.024, 127.0], ["M9", 253.024, 131.0], ["M9", 293.024, 119.0], ["M9", 293.024, 123.0], ["M9", 293.024, 127.0], ["M9", 293.024, 131.0], ["M9", 301.024, 119.0], ["M9", 301.024, 123.0], ["M9", 301.024, 127.0], ["M9", 301.024, 131.0], ["M9", 45.024, 169.0], ["M9", 45.024, 173.0], ["M9", 45.024, 177.0], ["M9", 45.024, 181.0], ["M9", 53.024, 169.0], ["M9", 53.024, 173.0], ["M9", 53.024, 177.0], ["M9", 53.024, 181.0], ["M9", 93.024, 169.0], ["M9", 93.024, 173.0], ["M9", 93.024, 177.0], ["M9", 93.024, 181.0], ["M9", 101.024, 169.0], ["M9", 101.024, 173.0], ["M9", 101.024, 177.0], ["M9", 101.024, 181.0], ["M9", 149.024, 169.0], ["M9", 149.024, 173.0], ["M9", 149.024, 177.0], ["M9", 149.024, 181.0], ["M9", 157.024, 169.0], ["M9", 157.024, 173.0], ["M9", 157.024, 177.0], ["M9", 157.024, 181.0], ["M9", 197.024, 169.0], ["M9", 197.024, 173.0], ["M9", 197.024, 177.0], ["M9", 197.024, 181.0], ["M9", 205.024, 169.0], ["M9", 205.024, 173.0], ["M9", 205.024, 177.0], ["M9", 205.024, 181.0], ["M9", 245.024, 169.0], ["M9", 245.024, 173.0], ["M9", 245.024, 177.0], ["M9", 245.024, 181.0], ["M9", 253.024, 169.0], ["M9", 253.024, 173.0], ["M9", 253.024, 177.0], ["M9", 253.024, 181.0], ["M9", 293.024, 169.0], ["M9", 293.024, 173.0], ["M9", 293.024, 177.0], ["M9", 293.024, 181.0], ["M9", 301.024, 169.0], ["M9", 301.024, 173.0], ["M9", 301.024, 177.0], ["M9", 301.024, 181.0]]
