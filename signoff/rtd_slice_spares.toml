# Sign-off of the slice of release 1.3: the slice's final database with spare cell clusters added
include = "signoff/rtd_slice.limits.toml"
design = "designs/rtd_slice.json"

# The edited slice is extracted by sign-off before its repair stage reads it (-D stage=edit).
[vars]
stage = "final"

[files]
synth = "build/rtd_slice/synth/rtd_slice.v"
def = "build/rtd_slice_spares/$stage/rtd_slice.def"
gds = "build/rtd_slice_spares/final/rtd_slice.gds"

# Everything of the final database stays: the spares are new cells on their own tie nets, and
# the repair may only add hold buffers in front of its pins.
[frozen]
start = "build/rtd_slice/final/rtd_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "the spare stage adds clusters of spare cells, each cell named spare_<cluster>_<kind> and tied low by its cluster's tie cell"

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

# Goals of the change. The stage adds 19 clusters of 14 cells (266 spare cells); the repair may
# add hold buffers, which the run record lists.
[[goal]]
figure = "cells_added"
min = 266
max = 280

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# signoff run --only frozen on the edited slice gave 65 rerouted nets: the 19 tie nets and 46
# neighbours that the router moved to reach the tie pins. The bound leaves room for the
# nets of a few repair buffers.
[[goal]]
figure = "nets_rerouted"
max = 120
