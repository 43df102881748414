"""Sums the synthesis cell reports of the LINKS sweep into one table."""
import re
import sys

print(f"{'LINKS':>5} {'cells':>7} {'flops':>6} {'gates':>6} {'SRAMs':>6} {'cell um2':>9} {'SLVT %':>7}")
for path in sys.argv[1:]:
    links = int(re.search(r"L(\d+)/", path).group(1))
    cells = flops = gates = srams = slvt = 0
    area = 0.0
    with open(path) as report:
        for line in report:
            match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
            if not match:
                continue
            count, cell_area, name = int(match.group(1)), float(match.group(2)), match.group(3)
            if name == "cells":
                continue
            if name.startswith("fakeram"):
                srams += count
                continue
            if not name.endswith(("_L", "_R", "_SL")):
                sys.exit(f"cell_table: unknown cell {name} in {path}")
            cells += count
            area += cell_area
            flops += count if name.startswith("DFF") else 0
            gates += count if name.startswith("ICG") else 0
            slvt += count if name.endswith("_SL") else 0
    if not cells:
        sys.exit(f"cell_table: no cells read from {path}")
    print(f"{links:>5} {cells + srams:>7} {flops:>6} {gates:>6} {srams:>6} {area:>9.0f} {100.0 * slvt / cells:>7.1f}")
