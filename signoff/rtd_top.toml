# Sign-off of the subsystem top
include = "signoff/rtd_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rtd_top/synth/rtd_top.v"
def = "build/rtd_top/final/rtd_top.def"
gds = "build/rtd_top/final/rtd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtd_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "rtd_slice"
lef = "build/rtd_slice/views/rtd_slice.lef"
gds = "build/rtd_slice/final/rtd_slice.gds"
lib = { slow = "build/rtd_slice/views/rtd_slice_SS.lib", typical = "build/rtd_slice/views/rtd_slice_TT.lib", fast = "build/rtd_slice/views/rtd_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"

# scan ports in the functional mode get the slice hop's share of the period
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.282]
output_ns = [0.0, 0.282]

# shift mode budgets are the specification's own
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
