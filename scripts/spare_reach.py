"""Spare cell clusters of a placed level and their reach, read from its DEF."""
import argparse
import re
import sys

from targets import lef_macros

# Kinds of a whole cluster and their masters, as the spare stage places them
SPARE_KINDS = {
    "inv": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "rbuf": "BUFx4_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "or2": "OR2x2_ASAP7_75t_R",
    "ao21": "AO21x1_ASAP7_75t_R",
    "oa21": "OA21x2_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "dff0": "SDFHx1_ASAP7_75t_R",
    "dff1": "SDFHx1_ASAP7_75t_R",
}
TIE_KIND = "tie"
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
TIE_PIN = "L"
SPARE = re.compile(r"^spare_c(\d+)_(\w+)$")
BOUND_UM = 30.0

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
SIDEWAYS = {"E", "W", "FE", "FW"}


def tie_net(cluster):
    return f"spare_c{cluster}_lo"


def read_components(path):
    """Design name, units and components of a DEF, as (name, master, x, y, orientation) with x None when unplaced."""
    design = units = declared = None
    components = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                break
        if declared is None:
            raise ValueError(f"{path}: no COMPONENTS section")

        statement = []
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement.append(line)
            if ";" not in line:
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if len(words) < 4 or words[0] != "-" or words[-1] != ";":
                raise ValueError(f"{path}: unread component: {text.strip()[:120]}")
            placed = PLACEMENT.search(text)
            if not placed:
                raise ValueError(f"{path}: component {words[1]} has no placement status")
            status, x, y, orientation = placed.groups()
            if status == "UNPLACED" or x is None:
                components.append((words[1], words[2], None, None, None))
            else:
                components.append((words[1], words[2], int(x), int(y), orientation))
        else:
            raise ValueError(f"{path}: no END COMPONENTS")
    if statement:
        raise ValueError(f"{path}: unfinished component: {' '.join(statement).strip()[:120]}")
    if units is None or design is None:
        raise ValueError(f"{path}: no DESIGN or UNITS before COMPONENTS")
    if len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")
    return design, units, components


def footprint(macros, master, orientation, units):
    """Width and height of a placed master in database units."""
    if master not in macros:
        raise ValueError(f"no LEF macro for {master}")
    width, height, _ = macros[master]
    width, height = round(width * units), round(height * units)
    return (height, width) if orientation in SIDEWAYS else (width, height)


def spare_clusters(components, macros, units):
    """Spare cells grouped by cluster number, with the faults in their names, masters and placement."""
    clusters = {}
    faults = []
    for name, master, x, y, orientation in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name} is not named spare_c<N>_<kind>")
            continue
        cluster, kind = int(match.group(1)), match.group(2)
        expected = TIE_MASTER if kind == TIE_KIND else SPARE_KINDS.get(kind)
        if expected is None:
            faults.append(f"{name} is of no spare kind")
            continue
        if master != expected:
            faults.append(f"{name} is a {master}, not a {expected}")
        if x is None:
            faults.append(f"{name} is not placed")
            continue
        width, height = footprint(macros, master, orientation, units)
        cells = clusters.setdefault(cluster, {})
        if kind in cells:
            faults.append(f"{name} appears twice")
        cells[kind] = {"name": name, "master": master, "x": x, "y": y, "orientation": orientation,
                       "width": width, "height": height}
    for cluster, cells in sorted(clusters.items()):
        missing = [kind for kind in list(SPARE_KINDS) + [TIE_KIND] if kind not in cells]
        if missing:
            faults.append(f"cluster c{cluster} lacks {', '.join(missing)}")
    return clusters, faults


def centre(x, y, width, height):
    return (2 * x + width) // 2, (2 * y + height) // 2


def served_cells(components, macros, units):
    """Centres of the level's own standard cells: placed, neither fill, tap, macro nor spare."""
    cells = []
    for name, master, x, y, orientation in components:
        if x is None or name.startswith("spare_"):
            continue
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master not in macros:
            raise ValueError(f"no LEF macro for {master} ({name})")
        kind = macros[master][2]
        if kind.startswith("BLOCK") or kind == "CORE SPACER":
            continue
        width, height = footprint(macros, master, orientation, units)
        cells.append((name, *centre(x, y, width, height)))
    return cells


def cluster_extremes(cells):
    """Per cluster the least of x + y, x - y, -x + y and -x - y over its cell centres, from which the
    Manhattan distance to its farthest cell is the largest of the four differences."""
    points = [centre(cell["x"], cell["y"], cell["width"], cell["height"]) for cell in cells.values()]
    return (min(x + y for x, y in points), min(x - y for x, y in points),
            min(-x + y for x, y in points), min(-x - y for x, y in points))


def reach(cells, clusters):
    """For every served cell the distance to the farthest cell of its nearest whole cluster.
    Returns the worst distance, its cell and that cell's cluster, and each cluster's count and worst."""
    whole = [(cluster, cluster_extremes(members)) for cluster, members in sorted(clusters.items())
             if len(members) == len(SPARE_KINDS) + 1]
    if not whole:
        raise ValueError("no whole spare cluster")
    worst = (-1, None, None)
    served = {cluster: [0, 0] for cluster, _ in whole}
    for name, x, y in cells:
        best = None
        for cluster, (a, b, c, d) in whole:
            far = max(x + y - a, x - y - b, -x + y - c, -x - y - d)
            if best is None or far < best[0]:
                best = (far, cluster)
        served[best[1]][0] += 1
        served[best[1]][1] = max(served[best[1]][1], best[0])
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    return worst, served


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bound", type=float, default=BOUND_UM, help="largest reach in um")
    parser.add_argument("--report", help="per-cluster table")
    arguments = parser.parse_args()

    try:
        macros = lef_macros(arguments.lef)
        design, units, components = read_components(arguments.def_path)
        clusters, faults = spare_clusters(components, macros, units)
        if not clusters:
            raise ValueError(f"{arguments.def_path} holds no spare cell")
        cells = served_cells(components, macros, units)
        if not cells:
            raise ValueError(f"{arguments.def_path} holds no standard cell to serve")
        (worst, worst_cell, worst_cluster), served = reach(cells, clusters)
    except (OSError, ValueError, KeyError) as error:
        print(f"spares: FAIL {type(error).__name__}: {error}")
        return 1

    count = sum(len(members) for members in clusters.values())
    area = sum(cell["width"] * cell["height"] for members in clusters.values() for cell in members.values())
    print(f"spares: {design} {len(clusters)} clusters, {count} cells, {area / units / units:.2f} um2, "
          f"{len(cells)} standard cells served")
    print(f"spares: {design} reach {worst / units:.2f} um at {worst_cell} from cluster c{worst_cluster} "
          f"(bound {arguments.bound:.1f} um)")

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(f"# {design}: cluster, cells, centre x and y (um), cells served, farthest reach (um)\n")
            for cluster, members in sorted(clusters.items()):
                xs = [cell["x"] + cell["width"] / 2 for cell in members.values()]
                ys = [cell["y"] + cell["height"] / 2 for cell in members.values()]
                cells_served, farthest = served.get(cluster, [0, 0])
                handle.write(f"c{cluster} {len(members)} {sum(xs) / len(xs) / units:.2f} {sum(ys) / len(ys) / units:.2f} "
                             f"{cells_served} {farthest / units:.2f}\n")

    if worst > round(arguments.bound * units):
        faults.append(f"reach {worst / units:.2f} um at {worst_cell} is beyond the bound of {arguments.bound:.1f} um")
    for fault in faults:
        print(f"spares: FAIL {design} {fault}")
    if not faults:
        print(f"spares: {design} ok")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
