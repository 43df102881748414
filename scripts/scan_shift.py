"""Scan chains of a final netlist: traced from its structure, then judged against a shift simulation."""
import argparse
import gzip
import json
import re
import sys

# Netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def clean(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 8])
            raise ValueError(f"expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = clean(self.take())
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in module.width:
            msb, lsb = module.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(clean(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(clean(token))
            self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                bounds = self.range() if self.peek() == "[" else None
                names = []
                while True:
                    names.append(clean(self.take()))
                    if self.take() == ";":
                        break
                for name in names:
                    if bounds:
                        module.width[name] = bounds
                    if token != "wire":
                        module.direction[name] = token
                continue
            if token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
                continue

            cell = clean(token)
            if self.peek() == "#":
                raise ValueError(f"parameterized instance of {cell} in {module.name}")
            name = clean(self.take())
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = clean(self.take())
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")
            module.instances.append(Instance(cell, name, pins))


def read_modules(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise ValueError(f"{path}: unexpected '{parser.peek()}' outside a module")
        module = parser.module()
        modules[module.name] = module
    return modules


def port_bits(module, port):
    if port in module.width:
        msb, lsb = module.width[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
    return [port]


def lef_pin_directions(paths):
    """Pin directions of every macro in the LEF files, as {cell: {pin: direction}}."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {}
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    cells[cell][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = None
    return cells


def bus_pins(directions):
    """LEF pins 'name[3]' as bus names with their bit lists, for instances connected by bus."""
    buses = {}
    for pin in directions:
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    return {name: sorted(indices, reverse=True) for name, indices in buses.items()}


class Netlist:
    """Nets of one module as bits, with each bit's driver and loads as (instance, pin bit)."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        self.instances = {}
        for instance in module.instances:
            self.instances[instance.name] = instance
            cell_pins = directions.get(instance.cell)
            if cell_pins is None:
                raise ValueError(f"no pin directions for cell {instance.cell} ({instance.name})")
            buses = bus_pins(cell_pins)
            for pin, bits in instance.pins.items():
                if pin in buses:
                    names = [f"{pin}[{index}]" for index in buses[pin]]
                    if len(names) != len(bits):
                        raise ValueError(f"{instance.name}.{pin}: {len(bits)} bits for {len(names)} pins")
                else:
                    names = [pin]
                    if len(bits) > 1:
                        raise ValueError(f"{instance.name}.{pin}: {len(bits)} bits on a scalar pin")
                for name, bit in zip(names, bits):
                    direction = cell_pins.get(name)
                    if direction is None:
                        raise ValueError(f"{instance.cell} has no pin {name} ({instance.name})")
                    net = self.resolve(bit)
                    if direction == "output":
                        if net in self.driver:
                            raise ValueError(f"net {net} has two drivers")
                        self.driver[net] = (instance.name, name)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, name))
        for port, direction in module.direction.items():
            for bit in port_bits(module, port):
                if direction == "input":
                    self.driver[bit] = (None, bit)
        # An output port assigned from another net is a load of that net.
        for left, right in module.assigns:
            if module.direction.get(left.split("[")[0]) == "output":
                self.loads.setdefault(self.resolve(right), []).append((None, left))
        for port, direction in module.direction.items():
            if direction == "output":
                for bit in port_bits(module, port):
                    if bit not in self.alias:
                        self.loads.setdefault(bit, []).append((None, bit))

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise ValueError(f"assign loop at {net}")
        return net

    def pin_net(self, instance_name, pin):
        instance = self.instances[instance_name]
        if pin in instance.pins:
            bits = instance.pins[pin]
            return self.resolve(bits[0]) if bits else None
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        if match and match.group(1) in instance.pins:
            indices = bus_pins(self.directions[instance.cell])[match.group(1)]
            bits = instance.pins[match.group(1)]
            return self.resolve(bits[indices.index(int(match.group(2)))])
        return None


# Chain tracing

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
RESET_FLOP = re.compile(r"^DFFASRHQN")
SPARE = re.compile(r"^spare_c(\d+)_\w+$")
SPARE_FLOP_INPUTS = ("CLK", "D", "SE", "SI")


class Level:
    """One level's netlist, with its chains traced from scan_in to scan_out."""

    def __init__(self, name, netlist, blocks):
        self.name = name
        self.netlist = netlist
        self.blocks = blocks
        self.clock_of_net = {}
        self.errors = []
        self.chains = []
        self.on_chain = {}

    def cell(self, instance_name):
        return self.netlist.instances[instance_name].cell

    def forward(self, net):
        """Chain terminals reached from a net through buffers and inverters, with the inversions on the way."""
        reached = []
        seen = {net}
        stack = [(net, 0)]
        while stack:
            current, parity = stack.pop()
            for instance_name, pin in self.netlist.loads.get(current, []):
                if instance_name is None:
                    if pin.startswith("scan_out["):
                        reached.append(("port", pin, parity))
                    continue
                cell = self.cell(instance_name)
                if cell in self.blocks and pin.startswith("scan_in["):
                    reached.append(("block", (instance_name, pin), parity))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    reached.append(("flop", instance_name, parity))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = self.netlist.pin_net(instance_name, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        stack.append((output, parity ^ (1 if INVERTER.match(cell) else 0)))
        return reached

    def backward(self, net):
        """The driver of a net behind buffers and inverters."""
        for _ in range(200):
            instance_name, pin = self.netlist.driver.get(net, (None, None))
            if instance_name is None:
                return None, pin
            cell = self.cell(instance_name)
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.netlist.pin_net(instance_name, "A")
                continue
            return instance_name, pin
        raise ValueError(f"buffer loop behind {net}")

    def clock_root(self, net):
        """The clock port behind a clock pin's net, through buffers, inverters and clock gates."""
        path = []
        root = None
        while net is not None:
            if net in self.clock_of_net:
                root = self.clock_of_net[net]
                break
            path.append(net)
            instance_name, pin = self.netlist.driver.get(net, (None, None))
            if instance_name is None:
                root = pin if pin in self.netlist.driver else f"undriven {net}"
                break
            cell = self.cell(instance_name)
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.netlist.pin_net(instance_name, "A")
            elif CLOCK_GATE.match(cell):
                net = self.netlist.pin_net(instance_name, "CLK")
            else:
                root = f"{cell} {instance_name}"
                break
        for step in path:
            self.clock_of_net[step] = root
        return root

    def flop_clock(self, instance_name, pin="CLK"):
        return self.clock_root(self.netlist.pin_net(instance_name, pin))

    def first_stages(self):
        """Synchronizer first stages: flops fed, through buffers alone, by a flop of another clock."""
        stages = []
        for instance_name, instance in self.netlist.instances.items():
            if not SEQUENTIAL.match(instance.cell) or CLOCK_GATE.match(instance.cell):
                continue
            data = self.netlist.pin_net(instance_name, "D")
            if data is None:
                continue
            source, pin = self.backward(data)
            if source is None or not SEQUENTIAL.match(self.cell(source)):
                continue
            clock = self.flop_clock(instance_name)
            if self.flop_clock(source) != clock:
                readers = self.functional_readers(self.netlist.pin_net(instance_name, "QN"))
                if readers and all(pin == "D" and SEQUENTIAL.match(self.cell(reader))
                                   and self.flop_clock(reader) == clock for reader, pin in readers):
                    stages.append(instance_name)
        return stages

    def functional_readers(self, net):
        """Pins that read a net through buffers and inverters, the scan path aside."""
        readers = []
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for instance_name, pin in self.netlist.loads.get(current, []):
                if instance_name is None:
                    if not pin.startswith("scan_out["):
                        readers.append((None, pin))
                    continue
                cell = self.cell(instance_name)
                if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = self.netlist.pin_net(instance_name, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        stack.append(output)
                elif pin != "SI":
                    readers.append((instance_name, pin))
        return readers

    def trace(self, scan_in, scan_out):
        ports_in = port_bits(self.netlist.module, scan_in)
        ports_out = port_bits(self.netlist.module, scan_out)
        indices = [int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in ports_in]
        on_chain = {}
        for index, start in sorted(zip(indices, ports_in)):
            chain = {"index": index, "flops": [], "length": 0, "invert": 0, "clocks": {}, "blocks": [], "last": None}
            net = start
            while True:
                reached = self.forward(net)
                if len(reached) != 1:
                    where = chain["flops"][-1] if chain["flops"] else start
                    names = ", ".join(str(item[1]) for item in reached) or "nothing"
                    self.errors.append(f"chain {index}: after {where} the scan path reaches {names}")
                    chain["broken"] = True
                    break
                kind, target, parity = reached[0]
                chain["invert"] ^= parity
                if kind == "port":
                    if target != f"{scan_out}[{index}]":
                        self.errors.append(f"chain {index} ends at {target}")
                    break
                if kind == "block":
                    instance_name, pin = target
                    block = self.blocks[self.cell(instance_name)]
                    block_index = int(re.search(r"\[(\d+)\]$", pin).group(1))
                    inner = block.chains[block_index]
                    clock = self.clock_root(self.netlist.pin_net(instance_name, "core_clk"))
                    chain["length"] += inner["length"]
                    chain["invert"] ^= inner["invert"]
                    chain["clocks"][clock] = chain["clocks"].get(clock, 0) + inner["length"]
                    chain["blocks"].append(f"{instance_name}.{pin}")
                    chain["last"] = f"{instance_name}/{inner['last']}"
                    net = self.netlist.pin_net(instance_name, pin.replace("scan_in", "scan_out"))
                    continue
                if target in on_chain:
                    self.errors.append(f"chain {index}: {target} is already on chain {on_chain[target]}")
                    chain["broken"] = True
                    break
                on_chain[target] = index
                chain["flops"].append(target)
                chain["length"] += 1
                chain["invert"] ^= 1
                chain["last"] = target
                clock = self.flop_clock(target)
                chain["clocks"][clock] = chain["clocks"].get(clock, 0) + 1
                net = self.netlist.pin_net(target, "QN")
            self.chains.append(chain)

        if sorted(ports_out) != sorted(f"{scan_out}[{index}]" for index in indices):
            self.errors.append(f"{scan_in} and {scan_out} differ in width")
        for instance_name, instance in self.netlist.instances.items():
            if SCAN_FLOP.match(instance.cell) and instance_name not in on_chain and not SPARE.match(instance_name):
                self.errors.append(f"scan flop {instance_name} is on no chain")
        self.on_chain = on_chain
        return on_chain

    def spare_flops(self):
        """Spare flops, which stay off the chains with every input on their own cluster's tie net."""
        flops = []
        errors = []
        ties = {}
        for instance_name, instance in self.netlist.instances.items():
            match = SPARE.match(instance_name)
            if not match or not SEQUENTIAL.match(instance.cell) or CLOCK_GATE.match(instance.cell):
                continue
            flops.append(instance_name)
            cluster = match.group(1)
            tie_net = f"spare_c{cluster}_lo"
            if instance_name in self.on_chain:
                errors.append(f"spare flop {instance_name} is on chain {self.on_chain[instance_name]}")
            for pin in SPARE_FLOP_INPUTS:
                net = self.netlist.pin_net(instance_name, pin)
                if net != tie_net:
                    errors.append(f"spare flop {instance_name} {pin} is on {net or 'no net'}, not its tie net {tie_net}")
            if cluster not in ties:
                ties[cluster] = self.netlist.driver.get(tie_net)
                if ties[cluster] != (f"spare_c{cluster}_tie", "L"):
                    driver = "/".join(str(part) for part in ties[cluster]) if ties[cluster] else "nothing"
                    errors.append(f"tie net {tie_net} is driven by {driver}, not spare_c{cluster}_tie/L")
        return sorted(flops, key=lambda name: [int(part) if part.isdigit() else part
                                                for part in re.split(r"(\d+)", name)]), errors


# Targets of the chains

CHAINS_A_SLICE = 2
TOP_CHAIN_LIMIT = 2500


def load_level(path, top, directions, blocks):
    modules = read_modules(path)
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")
    for name, module in modules.items():
        if name != top:
            raise ValueError(f"{path}: module {name} besides {top}; the netlist must be flat")
    level = Level(top, Netlist(modules[top], directions), blocks)
    level.trace("scan_in", "scan_out")
    return level


def block_directions(level):
    module = level.netlist.module
    pins = {}
    for port, direction in module.direction.items():
        for bit in port_bits(module, port):
            pins[bit] = direction
    return pins


def judge_structure(level, is_top):
    errors = list(level.errors)
    stages = set(level.first_stages())
    for block in level.blocks.values():
        stages |= {f"*/{name}" for name in block.first_stages()}

    if not is_top and len(level.chains) != CHAINS_A_SLICE:
        errors.append(f"{len(level.chains)} chains, not {CHAINS_A_SLICE}")
    for chain in level.chains:
        index = chain["index"]
        clocks = chain["clocks"]
        if not clocks:
            errors.append(f"chain {index} holds no flop")
        elif len(clocks) != 1:
            errors.append(f"chain {index} mixes clocks: {clocks}")
        for clock in clocks:
            if clock not in level.netlist.module.direction:
                errors.append(f"chain {index} has flops clocked from {clock}")
        if is_top and chain["length"] > TOP_CHAIN_LIMIT:
            errors.append(f"chain {index} holds {chain['length']} flops, over {TOP_CHAIN_LIMIT}")
        last = chain["last"] or ""
        if last in stages or ("/" in last and "*/" + last.split("/", 1)[1] in stages):
            errors.append(f"chain {index} ends on the synchronizer first stage {last}")

    spares, spare_errors = level.spare_flops()
    errors.extend(spare_errors)

    unscanned = []
    spare_names = set(spares)
    for instance_name, instance in level.netlist.instances.items():
        if instance_name in spare_names:
            continue
        if SEQUENTIAL.match(instance.cell) and not SCAN_FLOP.match(instance.cell) and not CLOCK_GATE.match(instance.cell):
            if RESET_FLOP.match(instance.cell):
                unscanned.append(instance_name)
            else:
                errors.append(f"flop {instance_name} ({instance.cell}) is not a scan flop")
    return errors, sorted(stages), unscanned, spares


def trace_command(arguments):
    directions = lef_pin_directions(arguments.lef)
    blocks = {}
    block_spare_flops = {}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        block = load_level(path, name, directions, {})
        block_errors, _, _, block_spares = judge_structure(block, False)
        if block_errors:
            raise ValueError(f"the block {name} fails its own trace: {block_errors[0]}")
        blocks[name] = block
        block_spare_flops[name] = len(block_spares)
        directions[name] = block_directions(block)

    level = load_level(arguments.netlist, arguments.top, directions, blocks)
    errors, stages, unscanned, spares = judge_structure(level, bool(blocks))
    for chain in level.chains:
        clocks = ",".join(chain["clocks"]) or "none"
        print(f"scan: {arguments.top} chain {chain['index']} length {chain['length']} invert {chain['invert']} "
              f"clock {clocks} last {chain['last']}")
    print(f"scan: {arguments.top} synchronizer first stages: {', '.join(stages) or 'none'}")
    print(f"scan: {arguments.top} flops outside the chains: {len(unscanned)} with asynchronous clear, "
          f"{len(spares)} spare")
    for start in range(0, len(spares), 8):
        print(f"scan: {arguments.top} spare flops: {' '.join(spares[start:start + 8])}")
    for name, count in block_spare_flops.items():
        if count:
            print(f"scan: {arguments.top} block {name} holds {count} spare flops, every input on its tie net")
        else:
            print(f"scan: {arguments.top} block {name} holds no spare flop")
    for error in errors[:40]:
        print(f"scan: FAIL {error}")
    if len(errors) > 40:
        print(f"scan: FAIL {len(errors) - 40} more faults in {arguments.json}")

    chains = [{key: chain[key] for key in ("index", "length", "invert", "last")} | {"clock": ",".join(chain["clocks"]),
              "broken": chain.get("broken", False)} for chain in level.chains]
    # Faults go into the record, and the judge fails on them after the shift has run.
    with open(arguments.json, "w") as handle:
        json.dump({"top": arguments.top, "chains": chains, "errors": errors,
                   "longest": max([chain["length"] for chain in chains] or [0]),
                   "spare_flop_count": len(spares), "spare_flops": spares,
                   "block_spare_flops": block_spare_flops}, handle, indent=1)
    return 0


RESULT = re.compile(r"^SCAN chain (\d+) delay (-?\d+) invert (-?\d+) mismatches (\d+) unknown (\d+)$")


def judge_command(arguments):
    with open(arguments.json) as handle:
        traced = json.load(handle)
    expected = {chain["index"]: chain for chain in traced["chains"]}
    measured = {}
    done = False
    with open(arguments.log) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("SCAN"):
                continue
            match = RESULT.match(line)
            if match:
                index, delay, invert, mismatches, unknown = map(int, match.groups())
                if index in measured:
                    print(f"scan: FAIL chain {index} reported twice")
                    return 1
                measured[index] = (delay, invert, mismatches, unknown)
            elif line.startswith("SCAN DONE edges"):
                done = True
            else:
                print(f"scan: FAIL unread line from the simulation: {line}")
                return 1
    failures = []
    if not done:
        failures.append("the simulation did not finish its shift")
    for index, chain in sorted(expected.items()):
        if index not in measured:
            failures.append(f"chain {index} has no result")
            continue
        delay, invert, mismatches, unknown = measured[index]
        status = "ok"
        if delay != chain["length"] or invert != chain["invert"] or mismatches or unknown:
            status = "FAIL"
            failures.append(f"chain {index} shifted in {delay} edges with invert {invert} "
                            f"({mismatches} wrong, {unknown} unknown), traced {chain['length']} and {chain['invert']}")
        print(f"scan: {traced['top']} chain {index} traced {chain['length']} measured {delay} "
              f"invert {chain['invert']}/{invert} wrong {mismatches} unknown {unknown} {status}")
    for index in measured:
        if index not in expected:
            failures.append(f"chain {index} was simulated but not traced")
    if traced.get("spare_flop_count"):
        print(f"scan: {traced['top']} {traced['spare_flop_count']} spare flops off the chains, named in {arguments.json}")
    for failure in failures:
        print(f"scan: FAIL {failure}")
    for error in traced["errors"][:40]:
        print(f"scan: FAIL {error}")
    if len(traced["errors"]) > 40:
        print(f"scan: FAIL {len(traced['errors']) - 40} more structural faults in {arguments.json}")
    return 1 if failures or traced["errors"] else 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist: trace, then judge a shift simulation")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--lef", action="append", required=True)
    trace.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    trace.add_argument("--json", required=True)
    judge = commands.add_parser("judge")
    judge.add_argument("--json", required=True)
    judge.add_argument("--log", required=True)
    longest = commands.add_parser("longest")
    longest.add_argument("--json", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return trace_command(arguments)
        if arguments.command == "longest":
            with open(arguments.json) as handle:
                print(json.load(handle)["longest"])
            return 0
        return judge_command(arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"scan: FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
