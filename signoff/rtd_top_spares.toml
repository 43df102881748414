# Sign-off of the top of release 1.3: the top's final database with spare cell clusters added,
# with the slice of release 1.3
include = ["signoff/rtd_top.limits.toml", "signoff/rtd_top.bumps.toml"]
design = "design.json"
patience = 4

# The edited database is extracted by sign-off before the repair stage reads it (-D stage=edit).
[vars]
stage = "final"

[files]
synth = "build/rtd_top/synth/rtd_top.v"
def = "build/rtd_top_spares/$stage/rtd_top.def"
gds = "build/rtd_top_spares/final/rtd_top.gds"

# Everything of the final database stays: the spares are new cells on their own tie nets, and
# the repair may only add hold buffers in front of its pins.
[frozen]
start = "build/rtd_top/final/rtd_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "the spare stage adds clusters of spare cells, each cell named spare_<cluster>_<kind> and tied low by its cluster's tie cell"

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
lef = "build/rtd_slice_spares/views/rtd_slice.lef"
gds = "build/rtd_slice_spares/final/rtd_slice.gds"
lib = { slow = "build/rtd_slice_spares/views/rtd_slice_SS.lib", typical = "build/rtd_slice_spares/views/rtd_slice_TT.lib", fast = "build/rtd_slice_spares/views/rtd_slice_FF.lib" }
report = "build/signoff/rtd_slice_spares/report.json"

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

# Bit 75 of a cell beat is reserved and ignored by every slice, and the slave tells SEQ from
# NONSEQ by nothing but htrans[1], since every access is a single transfer.
[[allow]]
what = "unread_input"
names = ["cell_data[75]", "cell_data[151]", "cell_data[227]", "cell_data[303]", "cell_data[379]", "cell_data[455]", "cell_data[531]", "cell_data[607]"]
reason = "bit 75 of each slice's cell beat is reserved and ignored"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "SEQ and NONSEQ are served alike, so only htrans[1] is read"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.chain"]
modes = ["func"]
reason = "core reset pin, asserted at once and released by its own synchronizer of three clearing stages and an output register"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset_sync.chain"]
modes = ["func"]
reason = "AHB reset pin, asserted at once and released by its own synchronizer of two clearing stages and an output register"

# register handshake between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_regs.acknowledge", "u_regs.running"]
reason = "four-phase request and acknowledge, and the core side's running flag, each a level through rtd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_held.value"]
to = ["u_regs.u_access.value"]
reason = "held access word, loaded before the request rises and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_read.value"]
to = ["u_ahb.u_read.value"]
reason = "read word, loaded before the acknowledge rises and taken on the synchronized acknowledge"

# Goals of the change. The stage adds clusters of 14 cells, as many as the lattice and the reach
# need on the final top (82 to 87 clusters in the layouts of release 1.3, 1,148 to 1,218 cells),
# and the repair may add hold buffers. The stage's log and the spare inventory give the count
# of each run, and the run record lists it.
[[goal]]
figure = "cells_added"
min = 1092
max = 1250

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# signoff run --only frozen on the edited top gave 297 rerouted nets: the 87 tie nets and 210
# neighbours that the router moved to reach the tie pins. The bound leaves room for the nets of
# a few repair buffers.
[[goal]]
figure = "nets_rerouted"
max = 450
