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
STATEMENT_HEAD = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((?P<body>.*)\)\s*$", re.S)
PIN = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(?P<left>\S+)\s*=\s*(?P<right>\S+)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|reg|supply0|supply1)\b", re.S)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    """The RTL name of a register cell, without the synthesis suffix."""
    return re.sub(r"\$_\w+_$", "", clean(name))


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and assigns as (left, right) pairs."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", handle.read(), flags=re.S)
    cells = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            assigns.append((clean(match.group("left")), clean(match.group("right"))))
            continue
        match = STATEMENT_HEAD.match(statement)
        body = match.group("body").strip() if match else ""
        if not match or (body and not body.startswith(".")):
            sys.exit(f"reset_loads: FAIL unparsed statement in {path}: {statement[:120]}")
        pins = {pin.group("pin"): clean(pin.group("net")) for pin in PIN.finditer(match.group("body"))}
        cells[clean(match.group("name"))] = (match.group("cell"), pins)
    return cells, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--allow", action="append", default=[],
                        help="SYNCHRONIZER:REGISTER, a further register that may take the cleared stage")
    args = parser.parse_args()

    cells, assigns = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"reset_loads: FAIL no instances in {args.netlist}")

    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append((name, pin))

    aliases = defaultdict(list)
    for left, right in assigns:
        aliases[right].append(left)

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
            for alias in aliases[net]:
                if alias not in seen:
                    seen.add(alias)
                    queue.append(alias)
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
