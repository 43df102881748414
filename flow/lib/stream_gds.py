# GDS of a routed block: the DEF's wires, vias and pins with the kit's cell layouts merged in
import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--black-box", action="append", default=[], help="cells that stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, so the LEFs are given here in full.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA") or "_VIA" in cell.name)
if vias == 0:
    sys.exit("stream: the DEF gave no via cells")

# Each instance's cell was read as an empty ghost, which the kit's layouts now fill.
for path in args.gds:
    layout.read(path)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
            empty.append(cell.name)
if empty:
    sys.exit(f"stream: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

# Without timestamps the same DEF always gives the same file, so a stream that is made again
# leaves the sign-off of the earlier one standing. A partial file never takes the final name.
output = db.SaveLayoutOptions()
output.format = "GDS2"
output.gds2_write_timestamps = False
partial = args.out + ".part"
layout.write(partial, output)
os.replace(partial, args.out)
print(f"stream: {args.out} with {layout.cells()} cells, {vias} via cells")
