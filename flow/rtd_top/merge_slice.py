# Puts the slice's own GDS into the top's, in place of the empty cell that the top's stream left
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top-gds", required=True)
parser.add_argument("--block-gds", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--block-lef", required=True, help="the abstract that the top was laid out with")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.block_lef) as lef:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.MULTILINE)
if size is None:
    sys.exit(f"merge: no SIZE in {args.block_lef}")
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(args.top_gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"merge: {args.top_gds} has {len(tops)} top cells")
top = tops[0]
block = layout.cell(args.block)
if block is None:
    sys.exit(f"merge: {args.top_gds} has no cell {args.block}")
copies = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())

# The block's cell becomes a placeholder that the next read fills. Cells that both files hold,
# the standard cells and the vias, keep the top's copy, so nothing is drawn twice.
block.clear()
block.ghost_cell = True
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
layout.read(args.block_gds, options)

block = layout.cell(args.block)
box = block.dbbox()
if block.is_empty() or abs(box.width() - width) > 0.5 or abs(box.height() - height) > 0.5:
    sys.exit(f"merge: {args.block} is {box.width():.3f} x {box.height():.3f} um after the merge, "
             f"not {width} x {height} as in {args.block_lef}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

output = db.SaveLayoutOptions()
output.format = "GDS2"
layout.write(args.out, output)
print(f"merge: {args.out} holds {copies} copies of {args.block} ({box.width():.3f} x {box.height():.3f} um)")
