"""Targets that sign-off does not measure, read from the final layouts and netlists."""
import argparse
import re
import statistics
import sys

from scan_shift import SEQUENTIAL, CLOCK_GATE, Netlist, lef_pin_directions, port_bits, read_modules

UTILIZATION_TARGET = 53.0
UTILIZATION_RANGE = (50.0, 56.0)
CHANNEL_LIMIT_UM = 10.0
SLVT_LIMIT_PCT = 25.0
PERIOD_PS = 941.0
WEST_SLICES = ["u_slice_0", "u_slice_1", "u_slice_2", "u_slice_3"]
EAST_SLICES = ["u_slice_4", "u_slice_5", "u_slice_6", "u_slice_7"]

# Register spread across the station-to-slice hop: sign-off's rule for port registers on ASAP7,
# 5% of the period or 30 ps of the mean, whichever is wider.
HOP_SPREAD_PS = max(0.05 * PERIOD_PS, 30.0)

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_PREFIX = "spare_"


class Failures(list):
    def check(self, passed, message):
        print(f"targets: {'ok  ' if passed else 'FAIL'} {message}")
        if not passed:
            self.append(message)


# LEF and DEF

def lef_macros(paths):
    """Size and class of every macro, as {name: (width_um, height_um, class)}."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = [0.0, 0.0, ""]
                elif name and words[0] == "CLASS":
                    macros[name][2] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name][0] = float(words[1])
                    macros[name][1] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return {name: tuple(value) for name, value in macros.items()}


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Units, die, rows and placed components of a DEF."""
    layout = {"units": None, "die": None, "rows": [], "components": []}
    with open(path) as handle:
        text_lines = []
        in_components = False
        for line in handle:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                text_lines.append(line)
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith(("NETS", "SPECIALNETS")):
                break
    for match in COMPONENT.finditer("".join(text_lines)):
        name, master, rest = match.groups()
        placed = PLACEMENT.search(rest)
        if not placed:
            raise ValueError(f"{path}: component {name} is not placed")
        layout["components"].append((name, master, int(placed.group(2)), int(placed.group(3)), placed.group(4)))
    if layout["units"] is None or layout["die"] is None or not layout["rows"] or not layout["components"]:
        raise ValueError(f"{path}: no units, die, rows or components")
    return layout


def core_box(layout, macros):
    """The rows' bounding box, which is the core area as the layout tools count it."""
    x_low = y_low = None
    x_high = y_high = None
    for x, y, count, _, step in layout["rows"]:
        x_low = x if x_low is None else min(x_low, x)
        y_low = y if y_low is None else min(y_low, y)
        x_high = max(x_high or 0, x + count * step)
        y_high = max(y_high or 0, y + round(row_height(macros) * layout["units"]))
    return x_low, y_low, x_high, y_high


def row_height(macros):
    return macros["TAPCELL_ASAP7_75t_R"][1]


# Slice utilization

def utilization(arguments, failures):
    macros = lef_macros(arguments.lef)
    layout = read_def(arguments.slice_def)
    units = layout["units"]
    x_low, y_low, x_high, y_high = core_box(layout, macros)
    core_area = (x_high - x_low) * (y_high - y_low) / units / units
    cell_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    spares = 0
    left_out = 0
    for name, master, *_ in layout["components"]:
        if master not in macros:
            raise ValueError(f"no LEF for {master} ({name})")
        width, height, kind = macros[master]
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif kind == "CORE SPACER" or PHYSICAL.match(master) and not master.startswith("TAPCELL"):
            left_out += 1
        elif name.startswith(SPARE_PREFIX):
            spare_area += width * height
            spares += 1
        else:
            cell_area += width * height
    # Spare cells take rows like any other, so the judged figure holds them.
    percent = 100.0 * (cell_area + spare_area + macro_area) / core_area
    own = 100.0 * (cell_area + macro_area) / core_area
    print(f"targets: slice core {core_area:.1f} um2, standard cells {cell_area:.1f} um2 with taps and buffers, "
          f"macros {macro_area:.1f} um2, {spares} spare cells {spare_area:.1f} um2, "
          f"{left_out} fill and decap cells left out")
    low, high = UTILIZATION_RANGE
    failures.check(low <= percent <= high,
                   f"slice utilization {percent:.1f}% (target {UTILIZATION_TARGET:.0f}%, accepted {low:.0f} to {high:.0f}%); "
                   f"{own:.1f}% without the {spares} spare cells")


# Channels between slice rows

def channels(arguments, failures):
    macros = lef_macros(arguments.lef + [arguments.slice_lef])
    layout = read_def(arguments.top_def)
    units = layout["units"]
    slice_width, slice_height, _ = macros["rtd_slice"]
    placed = {name: (x / units, y / units, orient) for name, master, x, y, orient in layout["components"]
              if master == "rtd_slice"}
    missing = [name for name in WEST_SLICES + EAST_SLICES if name not in placed]
    if missing:
        raise ValueError(f"slices not placed in the top: {', '.join(missing)}")

    boxes = []
    for column in (WEST_SLICES, EAST_SLICES):
        xs = {placed[name][0] for name in column}
        failures.check(len(xs) == 1, f"slices {column[0]} to {column[-1]} stand in one column (x = {sorted(xs)} um)")
        for upper, lower in zip(column, column[1:]):
            x, upper_y, _ = placed[upper]
            _, lower_y, _ = placed[lower]
            gap = upper_y - (lower_y + slice_height)
            failures.check(0.0 <= gap <= CHANNEL_LIMIT_UM,
                           f"channel between {upper} and {lower} {gap:.2f} um (at most {CHANNEL_LIMIT_UM:.0f} um)")
            boxes.append((f"{upper}/{lower}", x, lower_y + slice_height, x + slice_width, upper_y))

    # A plain channel holds no cells but taps, fill and decap.
    for label, x_low, y_low, x_high, y_high in boxes:
        logic = []
        physical = 0
        for name, master, x, y, _ in layout["components"]:
            if master == "rtd_slice" or master not in macros:
                continue
            width, height, _ = macros[master]
            x, y = x / units, y / units
            if x < x_high and x + width > x_low and y < y_high and y + height > y_low:
                if PHYSICAL.match(master):
                    physical += 1
                else:
                    logic.append(name)
        failures.check(not logic, f"channel {label} holds {len(logic)} logic cells and {physical} taps, fill or decap"
                       + (f" (first: {', '.join(logic[:3])})" if logic else ""))


# SLVT share

def slvt(arguments, failures):
    for path in arguments.netlist:
        modules = read_modules(path)
        for name, module in modules.items():
            counts = {"R": 0, "L": 0, "SL": 0}
            spares = 0
            for instance in module.instances:
                match = re.search(r"_ASAP7_75t_(R|L|SL)$", instance.cell)
                if not match or PHYSICAL.match(instance.cell):
                    continue
                if instance.name.startswith(SPARE_PREFIX):
                    spares += 1
                    continue
                counts[match.group(1)] += 1
            total = sum(counts.values())
            if not total:
                raise ValueError(f"{path}: no standard cells in {name}")
            share = 100.0 * counts["SL"] / total
            failures.check(share <= SLVT_LIMIT_PCT,
                           f"{name} SLVT {counts['SL']} of {total} cells, {share:.1f}% (at most {SLVT_LIMIT_PCT:.0f}%); "
                           f"LVT {counts['L']}, RVT {counts['R']}; {spares} spare cells apart")


# Registers of the station-to-slice hop

def is_register(cell):
    return bool(SEQUENTIAL.match(cell)) and not CLOCK_GATE.match(cell)


def cone(netlist, start, forward):
    """Registers reached from a net through logic, forward to data pins or back to outputs."""
    registers = set()
    seen = {start}
    stack = [start]
    while stack:
        net = stack.pop()
        if forward:
            steps = netlist.loads.get(net, [])
        else:
            steps = [netlist.driver.get(net, (None, None))]
        for instance_name, pin in steps:
            if instance_name is None:
                continue
            instance = netlist.instances[instance_name]
            if is_register(instance.cell):
                if not forward or pin == "D":
                    registers.add(instance_name)
                continue
            if SEQUENTIAL.match(instance.cell) or not re.search(r"_ASAP7_75t_", instance.cell):
                continue
            wanted = "output" if forward else "input"
            for other, direction in netlist.directions[instance.cell].items():
                if direction != wanted:
                    continue
                next_net = netlist.pin_net(instance_name, other)
                if next_net is not None and next_net not in seen and not next_net.startswith("1'b"):
                    seen.add(next_net)
                    stack.append(next_net)
    return registers


CLOCK_AND_SCAN = re.compile(r"^(core_clk|scan_en|scan_in|scan_out)")


def hop_registers(arguments):
    directions = lef_pin_directions(arguments.lef)
    slice_modules = read_modules(arguments.slice_netlist)
    slice_netlist = Netlist(slice_modules["rtd_slice"], directions)
    slice_module = slice_netlist.module

    inside = set()
    for port, direction in slice_module.direction.items():
        if CLOCK_AND_SCAN.match(port):
            continue
        for bit in port_bits(slice_module, port):
            inside |= cone(slice_netlist, bit, direction == "input")
    if not inside:
        raise ValueError("no port registers found in the slice")

    directions["rtd_slice"] = {bit: direction for port, direction in slice_module.direction.items()
                               for bit in port_bits(slice_module, port)}
    top_modules = read_modules(arguments.top_netlist)
    top_netlist = Netlist(top_modules["rtd_top"], directions)
    lines = []
    for instance_name in WEST_SLICES + EAST_SLICES:
        outside = set()
        for pin, direction in directions["rtd_slice"].items():
            if CLOCK_AND_SCAN.match(pin):
                continue
            net = top_netlist.pin_net(instance_name, pin)
            if net is None:
                continue
            outside |= cone(top_netlist, net, direction == "output")
        if not outside:
            raise ValueError(f"no station registers found beside {instance_name}")
        for register in sorted(outside):
            lines.append(f"{instance_name} station {register}")
        for register in sorted(inside):
            lines.append(f"{instance_name} slice {instance_name}/{register}")
    with open(arguments.registers, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"targets: {len(inside)} port registers in each slice, {len(lines) - 8 * len(inside)} station registers "
          f"beside the eight slices")


ARRIVAL = re.compile(r"^hop (\S+) (station|slice) (\S+) ([-\d.]+) ([-\d.]+)$")


def skew(arguments, failures):
    for path in arguments.arrivals:
        corner = re.search(r"(\w+)\.arrivals$", path)
        corner = corner.group(1) if corner else path
        groups = {}
        done = False
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line.startswith("hop"):
                    continue
                if line.startswith("hop done"):
                    done = True
                    continue
                match = ARRIVAL.match(line)
                if not match:
                    raise ValueError(f"{path}: unread line: {line}")
                instance_name, side, register, late, early = match.groups()
                groups.setdefault(instance_name, []).append((side, register, float(late)))
        if not done:
            raise ValueError(f"{path}: the timing run did not finish")
        for instance_name in WEST_SLICES + EAST_SLICES:
            entries = groups.get(instance_name)
            if not entries:
                raise ValueError(f"{path}: no arrivals for {instance_name}")
            mean = statistics.fmean(late for _, _, late in entries)
            worst = max(entries, key=lambda entry: abs(entry[2] - mean))
            sides = {side: statistics.fmean(late for entry_side, _, late in entries if entry_side == side)
                     for side in ("station", "slice")}
            failures.check(abs(worst[2] - mean) <= HOP_SPREAD_PS,
                           f"{corner} {instance_name} hop registers within {abs(worst[2] - mean):.1f} ps of their mean "
                           f"{mean:.1f} ps (at most {HOP_SPREAD_PS:.0f}); stations {sides['station']:.1f}, "
                           f"slice {sides['slice']:.1f}; farthest {worst[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout", help="utilization, channels and SLVT")
    layout.add_argument("--slice-def", required=True)
    layout.add_argument("--top-def", required=True)
    layout.add_argument("--slice-lef", required=True)
    layout.add_argument("--lef", action="append", required=True)
    layout.add_argument("--netlist", action="append", required=True)
    registers = commands.add_parser("registers", help="the registers of every station-to-slice hop")
    registers.add_argument("--slice-netlist", required=True)
    registers.add_argument("--top-netlist", required=True)
    registers.add_argument("--lef", action="append", required=True)
    registers.add_argument("--registers", required=True)
    spread = commands.add_parser("skew", help="judge the clock arrivals at the hop registers")
    spread.add_argument("--arrivals", action="append", required=True)
    arguments = parser.parse_args()

    failures = Failures()
    try:
        if arguments.command == "layout":
            utilization(arguments, failures)
            channels(arguments, failures)
            slvt(arguments, failures)
        elif arguments.command == "registers":
            hop_registers(arguments)
        else:
            skew(arguments, failures)
    except (OSError, ValueError, KeyError) as error:
        print(f"targets: FAIL {type(error).__name__}: {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
