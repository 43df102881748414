#!/usr/bin/env python3
"""Registers reached from the cleared stage of each reset synchronizer in a netlist.

The last asynchronously cleared flop of a synchronizer falls at any time after its pin,
so every register whose input it reaches through logic can take that fall an edge apart
from the others. Each synchronizer must reach exactly one register, its own output
register, besides the registers allowed by name.
"""
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CHAIN = re.compile(r"^(?P<sync>.*reset_sync)\.chain\[(?P<stage>\d+)\]")
INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(?P<pin>\w+)\s*\((?P<net>[^()]*)\)\s*,?\s*$")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    """The RTL name of a register cell, without the synthesis suffix."""
    return re.sub(r"\$_\w+_$", "", clean(name))


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group("cell") not in ("module", "input", "output", "wire", "assign"):
                    current = (clean(match.group("name")), match.group("cell"), {})
                continue
            if line.strip() == ");":
                cells[current[0]] = (current[1], current[2])
                current = None
                continue
            match = PIN.match(line)
            if not match:
                sys.exit(f"reset_loads: FAIL unparsed line {number} in an instance: {line.strip()}")
            current[2][match.group("pin")] = match.group("net").strip()
    if current is not None:
        sys.exit(f"reset_loads: FAIL instance {current[0]} is not closed")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--allow", action="append", default=[],
                        help="SYNCHRONIZER:REGISTER, a further register that may take the cleared stage")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"reset_loads: FAIL no instances in {args.netlist}")

    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append((name, pin))

    last = {}
    for name in cells:
        match = CHAIN.match(name)
        if match:
            sync, stage = match.group("sync"), int(match.group("stage"))
            if sync not in last or stage > last[sync][0]:
                last[sync] = (stage, name)
    if not last:
        sys.exit(f"reset_loads: FAIL no reset synchronizer chain in {args.netlist}")

    allowed = defaultdict(set)
    for entry in args.allow:
        sync, _, register = entry.partition(":")
        if not register:
            sys.exit(f"reset_loads: FAIL --allow {entry} is not SYNCHRONIZER:REGISTER")
        allowed[sync].add(register)

    failed = False
    for sync, (stage, flop) in sorted(last.items()):
        cell, pins = cells[flop]
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS and net]
        if not outputs:
            sys.exit(f"reset_loads: FAIL {flop} drives nothing")
        seen = set(outputs)
        queue = list(outputs)
        registers = set()
        while queue:
            net = queue.pop()
            for name, _ in loads[net]:
                load_cell, load_pins = cells[name]
                if name == flop:
                    continue
                if SEQUENTIAL.match(load_cell) or not KIT_CELL.search(load_cell):
                    registers.add(register_name(name))
                    continue
                for pin, out in load_pins.items():
                    if pin in OUTPUT_PINS and out and out not in seen:
                        seen.add(out)
                        queue.append(out)
        others = sorted(registers - allowed[sync])
        listed = sorted(registers & allowed[sync])
        missing = sorted(allowed[sync] - registers)
        print(f"reset_loads: {sync}: stage {stage} reaches {len(registers)} registers, "
              f"{len(others)} besides the allowed {', '.join(listed) or 'none'}")
        for register in others[:8]:
            print(f"reset_loads:   {register}")
        if len(others) > 8:
            print(f"reset_loads:   and {len(others) - 8} more")
        if len(others) != 1:
            print(f"reset_loads: FAIL {sync}: its cleared stage must reach exactly one register besides the allowed")
            failed = True
        if missing:
            print(f"reset_loads: FAIL {sync}: allowed registers not reached: {', '.join(missing)}")
            failed = True
    if failed:
        sys.exit(1)
    print(f"reset_loads: PASS {len(last)} synchronizers")


if __name__ == "__main__":
    main()
