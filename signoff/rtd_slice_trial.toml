# Sign-off of the metal-only trial on the slice of release 1.2 (not released)
include = "signoff/rtd_slice.limits.toml"
design = "designs/rtd_slice.json"

# The trial may also run on the slice with spares before its repair (-D base=edit).
[vars]
base = "final"

[files]
synth = "build/rtd_slice/synth/rtd_slice.v"
def = "build/rtd_slice_trial/rtd_slice.def"

# Every cell and filler stays, and only metal changes. No layer is held on top of that: a
# layer counts a via that lands on it as its own change, and the slice routes and feeds its
# supplies on every layer from M1 (the cells' pins and rails) to M5.
[frozen]
start = "build/rtd_slice_spares/$base/rtd_slice.def"
keep = ["base_layers"]
reason = "the trial reconnects a spare INV and NOR2 in metal only, so every cell and filler stays where it is"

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

# A metal-only change adds, removes, resizes and moves no cell.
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

# The list touches four nets (the net itself, the two new ones and the cluster's tie net), and
# the router moved no neighbour of theirs on the slice with spares. Four more are allowed for
# neighbours on a later database.
[[goal]]
figure = "nets_rerouted"
max = 8
