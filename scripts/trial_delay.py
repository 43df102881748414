#!/usr/bin/env python3
"""Setup delay that a spare INV and NOR2 in series add to a net, from the kit's SS Liberty and the layout."""

import argparse
import gzip
import os
import re
import sys

# The kit's SS views by release, as the flow reads them
LIBRARY_RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}


def kit_libraries(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in ("R", "L", "SL"):
        for group, release in LIBRARY_RELEASES.items():
            name = f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_{release}.lib"
            files.append(os.path.join(folder, name if group == "SEQ" else name + ".gz"))
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Body of the group whose opening brace is at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def children(body):
    """Direct child groups of a Liberty group body, as (kind, argument, body)."""
    found = []
    depth = 0
    index = 0
    head = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
    while index < len(body):
        char = body[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            match = head.match(body, index)
            if match:
                inner = group_body(body, match.start())
                found.append((match.group(1), match.group(2).strip().strip('"'), inner))
                index = match.end() + len(inner) + 1
                continue
        index += 1
    return found


def attribute(body, name):
    depth = 0
    for line in body.splitlines():
        if depth == 0:
            match = re.match(r"\s*" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if match:
                return match.group(1).strip()
        depth += line.count("{") - line.count("}")
    return None


def numbers(body, name):
    match = re.search(name + r"\s*\(([^;]*)\)\s*;", body, re.S)
    if not match:
        raise ValueError(f"no {name}")
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", match.group(1).replace("\\", " "))]


class Table:
    """A two-variable table, read when it is first used (pulse width tables have one variable)."""

    def __init__(self, body, template):
        self.body = body
        self.template = template
        self.values = None

    def read(self):
        if not self.template or self.template[0] not in ("input_net_transition", "constrained_pin_transition"):
            raise ValueError(f"unexpected table variables {self.template}")
        self.index_1 = numbers(self.body, "index_1")
        self.index_2 = numbers(self.body, "index_2")
        flat = numbers(self.body, "values")
        width = len(self.index_2)
        self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.index_1))]

    def lookup(self, first, second):
        """Bilinear interpolation, extrapolated linearly beyond the indices as STA does."""
        if self.values is None:
            self.read()
        def bracket(axis, value):
            low = 0
            while low < len(axis) - 2 and value > axis[low + 1]:
                low += 1
            return low, (value - axis[low]) / (axis[low + 1] - axis[low])
        row, row_part = bracket(self.index_1, first)
        column, column_part = bracket(self.index_2, second)
        corner = self.values
        upper = corner[row][column] + (corner[row][column + 1] - corner[row][column]) * column_part
        lower = corner[row + 1][column] + (corner[row + 1][column + 1] - corner[row + 1][column]) * column_part
        return upper + (lower - upper) * row_part


class Cell:
    def __init__(self, name, body, templates):
        self.name = name
        self.pins = {}
        for kind, pin_name, pin_body in children(body):
            if kind != "pin":
                continue
            arcs = []
            for timing_kind, _, timing_body in children(pin_body):
                if timing_kind != "timing":
                    continue
                tables = {}
                for table_kind, template, table_body in children(timing_body):
                    if table_kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                      "rise_constraint", "fall_constraint"):
                        tables[table_kind] = Table(table_body, templates[template])
                arcs.append({"related": attribute(timing_body, "related_pin"),
                             "type": attribute(timing_body, "timing_type") or "combinational",
                             "tables": tables})
            capacitance = attribute(pin_body, "capacitance")
            self.pins[pin_name] = {"direction": attribute(pin_body, "direction"), "function": attribute(pin_body, "function"),
                                   "capacitance": float(capacitance) if capacitance else 0.0, "arcs": arcs}

    def arcs_to(self, output, related=None, kind="combinational"):
        arcs = [arc for arc in self.pins[output]["arcs"]
                if arc["type"] == kind and (related is None or arc["related"] == related)]
        if not arcs:
            raise ValueError(f"{self.name}: no {kind} arc to {output}" + (f" from {related}" if related else ""))
        return arcs


class Libraries:
    def __init__(self, files):
        self.files = files
        self.texts = {}
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        for path in self.files:
            if path not in self.texts:
                self.texts[path] = read_text(path)
            text = self.texts[path]
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)", text)
            if not match:
                continue
            for unit, expect in (("time_unit", '"1ps"'), ("capacitive_load_unit", "(1,ff)")):
                found = re.search(unit + r"\s*:?\s*([^;]*);", text)
                if not found or found.group(1).replace(" ", "") != expect:
                    raise ValueError(f"{path}: {unit} is not {expect}")
            templates = {}
            for template, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
                templates[template] = re.findall(r"variable_\d\s*:\s*(\w+)", body)
            self.cells[name] = Cell(name, group_body(text, match.end()), templates)
            return self.cells[name]
        raise ValueError(f"cell {name} is in none of the libraries")


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def def_units(handle):
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return float(line.split()[3])
    raise ValueError("no UNITS line")


def read_net(def_path, net):
    """Instance and pin pairs of a net, from a DEF."""
    head = "- " + escaped(net)
    pins = []
    with open(def_path) as handle:
        in_nets = False
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif in_nets and line.startswith("END NETS"):
                break
            elif in_nets and (pins or line.lstrip().startswith(head + " ") or line.strip() == head):
                words = line.split("+")[0]
                pins += re.findall(r"\( (\S+) (\S+) \)", words)
                if "+" in line or ";" in line:
                    break
    if not pins:
        raise ValueError(f"{def_path}: no net {net}")
    return pins


def read_places(def_path, instances):
    """Master and lower-left corner (um) of each named instance, from a DEF."""
    wanted = {escaped(name) for name in instances}
    places = {}
    with open(def_path) as handle:
        dbu = def_units(handle)
        in_components = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif in_components and line.startswith("END COMPONENTS"):
                break
            elif in_components:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[1] in wanted:
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if not match:
                        raise ValueError(f"{def_path}: {words[1]} is not placed")
                    places[words[1]] = (words[2], float(match.group(1)) / dbu, float(match.group(2)) / dbu)
    missing = wanted - set(places)
    if missing:
        raise ValueError(f"{def_path}: no component {' '.join(sorted(missing))}")
    return places


def read_sizes(platform, masters):
    sizes = {}
    for vt in ("R", "L", "SL"):
        path = os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
        with open(path) as handle:
            text = handle.read()
        for master in masters:
            match = re.search(r"MACRO " + re.escape(master) + r"\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
            if match:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
    missing = set(masters) - set(sizes)
    if missing:
        raise ValueError(f"no LEF size for {' '.join(sorted(missing))}")
    return sizes


def read_wire(platform):
    path = os.path.join(platform, "setRC.tcl")
    with open(path) as handle:
        match = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", handle.read())
    if not match:
        raise ValueError(f"{path}: no signal wire values")
    return float(match.group(1)), float(match.group(2))


def drive(cell, output, input_slew, load, related=None):
    """Worst delay and transition of an output per output edge, over its arcs."""
    result = {}
    for edge in ("rise", "fall"):
        delay = max(arc["tables"][f"cell_{edge}"].lookup(input_slew, load) for arc in cell.arcs_to(output, related))
        slew = max(arc["tables"][f"{edge}_transition"].lookup(input_slew, load) for arc in cell.arcs_to(output, related))
        result[edge] = (delay, slew)
    return result


def setup_time(cell, pin, clock_slew, data_slew, edge):
    arcs = [arc for arc in cell.pins[pin]["arcs"] if arc["type"] == "setup_rising"]
    if not arcs:
        raise ValueError(f"{cell.name}/{pin} has no setup_rising arc")
    return max(arc["tables"][f"{edge}_constraint"].lookup(data_slew, clock_slew) for arc in arcs)


def elmore(resistance, capacitance, length, load):
    return resistance * length * (capacitance * length / 2 + load)


def read_trial(path):
    """The trial's net, spares and load from its reconnection list: an INV taken onto an existing
    net, a NOR2 input on the INV's new net, and a load pin moved onto the NOR2's new net."""
    created = set()
    moves = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words[:1] == ["net"]:
                created.add(words[1])
            elif words[:1] == ["connect"]:
                moves.append(tuple(words[1:4]))
    outputs = {instance: net for instance, pin, net in moves if pin == "Y" and net in created}
    for inv, inv_pin, net in moves:
        if inv not in outputs or inv_pin != "A" or net in created:
            continue
        gates = [(gate, pin) for gate, pin, gate_net in moves if gate in outputs and pin != "Y" and gate_net == outputs[inv]]
        if len(gates) != 1:
            continue
        nor2, nor2_pin = gates[0]
        loads = [(load, pin) for load, pin, load_net in moves if load not in outputs and load_net == outputs[nor2]]
        if len(loads) == 1:
            return net, inv, nor2, nor2_pin, loads[0]
    raise ValueError(f"{path}: no INV and NOR2 put in series into a net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the start database's DEF")
    parser.add_argument("--list", required=True, help="the trial's reconnection list")
    parser.add_argument("--input-slew", type=float, required=True, help="transition at the driver's input, ps")
    parser.add_argument("--clock-slew", type=float, required=True, help="transition at the load register's clock pin, ps")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    parser.add_argument("--lib", action="append", help="Liberty file (default: the kit's SS views)")
    args = parser.parse_args()

    net, inv_name, nor2_name, nor2_pin, moved = read_trial(args.list)
    inv_name, nor2_name = escaped(inv_name), escaped(nor2_name)
    pins = read_net(args.def_path, net)
    if len(pins) != 2:
        sys.exit(f"trial_delay: {net} has {len(pins)} pins; the estimate is for a net with one driver and one load")
    places = read_places(args.def_path, [inv_name, nor2_name] + [instance for instance, _ in pins])
    libraries = Libraries(args.lib or kit_libraries(args.platform))
    directions = {(instance, pin): libraries.cell(places[instance][0]).pins[pin]["direction"] for instance, pin in pins}
    driver = [key for key, direction in directions.items() if direction == "output"]
    load = [key for key, direction in directions.items() if direction == "input"]
    if len(driver) != 1 or len(load) != 1:
        sys.exit(f"trial_delay: {net} needs one output and one input pin, has {directions}")
    (driver_name, driver_pin), (load_name, load_pin) = driver[0], load[0]
    if (load_name, load_pin) != (escaped(moved[0]), moved[1]):
        sys.exit(f"trial_delay: the list moves {moved[0]}/{moved[1]}, but the load of {net} is {load_name}/{load_pin}")

    sizes = read_sizes(args.platform, {master for master, _, _ in places.values()})

    def centre(instance):
        master, x, y = places[instance]
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    def distance(first, second):
        (x1, y1), (x2, y2) = centre(first), centre(second)
        return abs(x1 - x2) + abs(y1 - y2)

    resistance, capacitance = read_wire(args.platform)
    inv = libraries.cell(places[inv_name][0])
    nor2 = libraries.cell(places[nor2_name][0])
    driver_cell = libraries.cell(places[driver_name][0])
    load_cell = libraries.cell(places[load_name][0])
    if inv.pins.get("Y", {}).get("function") != "!A" or nor2.pins.get("Y", {}).get("function") != "(!A * !B)":
        sys.exit(f"trial_delay: {inv.name} and {nor2.name} are not an INV and a NOR2")
    load_cap = load_cell.pins[load_pin]["capacitance"]
    inv_cap = inv.pins["A"]["capacitance"]
    nor2_cap = nor2.pins[nor2_pin]["capacitance"]

    direct = distance(driver_name, load_name)
    to_inv = distance(driver_name, inv_name)
    between = distance(inv_name, nor2_name)
    to_load = distance(nor2_name, load_name)

    before_load = capacitance * direct + load_cap
    after_load = capacitance * to_inv + inv_cap
    inv_load = capacitance * between + nor2_cap
    nor2_load = capacitance * to_load + load_cap

    before = drive(driver_cell, driver_pin, args.input_slew, before_load)
    after = drive(driver_cell, driver_pin, args.input_slew, after_load)
    wire_before = elmore(resistance, capacitance, direct, load_cap)
    wire_after = (elmore(resistance, capacitance, to_inv, inv_cap) + elmore(resistance, capacitance, between, nor2_cap)
                  + elmore(resistance, capacitance, to_load, load_cap))

    # An edge at the load comes from the same edge at the driver through two inversions.
    rows = {"driver load": {}, "INV": {}, "NOR2": {}, "wire": {}, "setup": {}, "total": {}}
    for edge, opposite in (("rise", "fall"), ("fall", "rise")):
        inv_delay, inv_slew = drive(inv, "Y", after[edge][1], inv_load)[opposite]
        nor2_delay, nor2_slew = drive(nor2, "Y", inv_slew, nor2_load, nor2_pin)[edge]
        setup_change = (setup_time(load_cell, load_pin, args.clock_slew, nor2_slew, edge)
                        - setup_time(load_cell, load_pin, args.clock_slew, before[edge][1], edge))
        rows["driver load"][edge] = after[edge][0] - before[edge][0]
        rows["INV"][edge] = inv_delay
        rows["NOR2"][edge] = nor2_delay
        rows["wire"][edge] = wire_after - wire_before
        rows["setup"][edge] = setup_change
        rows["total"][edge] = sum(rows[part][edge] for part in ("driver load", "INV", "NOR2", "wire", "setup"))

    print(f"trial delay: net {net}, driver {driver_name}/{driver_pin} ({driver_cell.name}), "
          f"load {load_name}/{load_pin} ({load_cell.name})")
    print(f"trial delay: spares {inv_name} ({inv.name}) and {nor2_name}/{nor2_pin} ({nor2.name})")
    print(f"trial delay: Manhattan distances between cell centres: driver to load {direct:.2f} um, driver to INV "
          f"{to_inv:.2f} um, INV to NOR2 {between:.2f} um, NOR2 to load {to_load:.2f} um")
    print(f"trial delay: wire {resistance * 1000:.1f} ohm/um and {capacitance:.3f} fF/um; loads: driver "
          f"{before_load:.2f} fF before and {after_load:.2f} fF after, INV {inv_load:.2f} fF, NOR2 {nor2_load:.2f} fF")
    print(f"trial delay: driver input transition {args.input_slew:.1f} ps, clock transition {args.clock_slew:.1f} ps")
    print(f"{'part':<14}{'load rise':>12}{'load fall':>12}   (ps, SS)")
    for part, values in rows.items():
        print(f"{part:<14}{values['rise']:>12.1f}{values['fall']:>12.1f}")
    print(f"trial delay: {max(rows['total'].values()):.1f} ps added at SS (worse edge)")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"trial_delay: {error}")
