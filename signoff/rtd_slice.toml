# Sign-off of the hardened slice
include = "signoff/rtd_slice.limits.toml"
design = "designs/rtd_slice.json"

[files]
synth = "build/rtd_slice/synth/rtd_slice.v"
def = "build/rtd_slice/final/rtd_slice.def"
gds = "build/rtd_slice/final/rtd_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtd_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtd_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"

# slice port budgets: each side of the station-to-slice hop takes 30% of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.282]
output_ns = [0.0, 0.282]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
