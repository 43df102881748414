# Sign-off of release 1.1: the counter clear, edited into the routed top of release 1.0
include = ["signoff/rtd_top.limits.toml", "signoff/rtd_top.bumps.toml"]
design = "build/rtd_top_eco/src/design.json"
patience = 4

# The edited database is extracted by sign-off before the repair stage reads it (-D stage=edit).
[vars]
stage = "final"

[files]
synth = "build/rtd_top_eco/synth/rtd_top.v"
def = "build/rtd_top_eco/$stage/rtd_top.def"
gds = "build/rtd_top_eco/final/rtd_top.gds"

# Everything but the named change points stays as released.
[frozen]
start = "build/rtd_top/final/rtd_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # reset buffers of the counters' next-value cones, left without a load once their pins took
  # the reset gated with the clear
  "load_slew108707", "load_slew108708", "load_slew108710", "load_slew108712", "load_slew108713", "load_slew108714",
  "load_slew108722", "load_slew108723", "load_slew108724", "load_slew108725", "load_slew108726", "load_slew108727",
  "load_slew108728", "load_slew110616", "load_slew110621", "load_slew110622", "load_slew110624", "load_slew110628",
  "load_slew110629", "load_slew110752", "load_slew110756", "load_slew110757", "load_slew110762", "load_slew110763",
  "load_slew110764", "load_slew112254", "load_slew112255", "load_slew112257", "load_slew112356", "load_slew112357",
  "load_slew112358", "load_slew112892", "load_slew97475", "load_slew97478", "load_slew97487", "load_slew97488",
  "load_slew97489", "load_slew97490", "load_slew97491", "load_slew97492", "rebuffer103942",
]
reason = "release 1.1 adds the counter clear and REVISION at named points of the released top"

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
reason = "core reset pin, asserted at once and released by its own three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset_sync.chain"]
modes = ["func"]
reason = "AHB reset pin, asserted at once and released by its own three-stage synchronizer"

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

# The patched netlist has 199 cells more than the released one at synthesis. The edit adds
# about 260 at the named points and the repair may buffer a few; no released cell is resized
# or moved, and only the dead reset buffers leave. About 410 nets are edited, and the router
# moves about three times as many of their neighbours.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
