#!/usr/bin/env python3
"""Scan chain tracer for structural netlists"""

import argparse
import re
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
STITCH = re.compile(r"^scan: (\d+) flops in (\d+) chains of ([\d, ]+)$")

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
LATCH = re.compile(r"sg13g2_dl")


class ChainError(Exception):
    pass


def progress(text):
    print(f"scan-chains: {text}", flush=True)


# Liberty pin directions

def read_liberty(path, directions):
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s\[]+)', line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell].setdefault(pin, match.group(1))


# Structural Verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.order = []
        self.widths = {}       # declared vectors: name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = {}      # bit net -> bit net


def bits_of(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_expression(tokens, position, module):
    """Return the bit nets of an expression, msb first, and the next position."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = parse_expression(tokens, position, module)
            nets.extend(more)
        return nets, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        size, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b":
            return [f"1'b{d}" for d in digits.rjust(int(size), "0")], position + 1
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        return [f"1'b{(number >> i) & 1}" for i in range(int(size) - 1, -1, -1)], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    ranges = dict(module.widths)
    ranges.update({port: (msb, lsb) for port, (_, msb, lsb) in module.ports.items() if msb is not None})
    return bits_of(name, ranges), position


def read_netlist(path, modules):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    tokens = TOKEN.findall(text)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            msb = lsb = None
            if statement and statement[0] == "[":
                msb, lsb = int(statement[1]), int(statement[3])
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                if token == "wire":
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                else:
                    module.ports[name] = (token, msb, lsb)
                    module.order.append(name)
            position = end + 1
        elif token == "assign":
            end = tokens.index(";", position)
            equals = tokens.index("=", position)
            left, _ = parse_expression(tokens, position + 1, module)
            right, _ = parse_expression(tokens, equals + 1, module)
            if len(left) != len(right):
                raise ChainError(f"{path}: assign of unequal widths near {' '.join(tokens[position:end])}")
            for lhs, rhs in zip(left, right):
                module.assigns[lhs] = rhs
            position = end + 1
        else:
            cell = token
            name = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise ChainError(f"{path}: cannot read the statement at '{cell} {name} {tokens[position + 2]}'")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ChainError(f"{path}: {name}: connections by order are not read")
                pin = tokens[position + 1]
                nets, position = parse_expression(tokens, position + 3, module)
                if tokens[position] != ")":
                    raise ChainError(f"{path}: {name}.{pin}: unexpected '{tokens[position]}'")
                pins[pin] = nets
                position += 1
            module.instances.append((cell, name, pins))
            position += 2
    return modules


# Tracing

class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.traces = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports[pin][0]
        if cell not in self.directions:
            raise ChainError(f"no Liberty or netlist gives the pins of {cell}")
        if pin not in self.directions[cell]:
            raise ChainError(f"{cell} has no pin {pin} in its Liberty")
        return self.directions[cell][pin]

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                if self.direction(cell, pin) != "output":
                    continue
                msb, lsb = len(nets) - 1, 0
                if cell in self.modules and self.modules[cell].ports[pin][1] is not None:
                    msb, lsb = self.modules[cell].ports[pin][1:]
                for index, net in enumerate(nets):
                    bit = msb - index if msb >= lsb else msb + index
                    if net in drivers:
                        raise ChainError(f"{module.name}: net {net} has two drivers")
                    drivers[net] = (cell, name, pins, pin, bit)
        self.drivers[module.name] = drivers
        return drivers

    def port_bit(self, module, port, bit):
        direction, msb, lsb = module.ports[port]
        return port if msb is None else f"{port}[{bit}]"

    def input_ports(self, module):
        names = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction != "input":
                continue
            if msb is None:
                names[port] = (port, 0)
            else:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    names[f"{port}[{bit}]"] = (port, bit)
        return names

    def trace(self, module_name, port, bit):
        """Follow a chain back from an output port bit to an input port bit."""
        key = (module_name, port, bit)
        if key in self.traces:
            return self.traces[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        inputs = self.input_ports(module)
        net = self.port_bit(module, port, bit)
        flops = []
        latches = []
        blocks = []
        inverted = 0
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"{module_name} {port}[{bit}]: the chain loops at {net}")
            seen.add(net)
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net in inputs:
                source = inputs[net]
                break
            if net.startswith("1'b"):
                raise ChainError(f"{module_name} {port}[{bit}]: the chain starts at the constant {net}")
            if net not in drivers:
                raise ChainError(f"{module_name} {port}[{bit}]: net {net} has no driver")
            cell, name, pins, pin, pin_bit = drivers[net]
            if cell in self.modules:
                inner = self.trace(cell, pin, pin_bit)
                (in_port, in_bit), length, inner_inverted, inner_latches = inner["source"], inner["length"], inner["inverted"], inner["latches"]
                blocks.append((name, cell, pin_bit, length, in_port, in_bit))
                latches.extend(f"{name}/{latch}" for latch in inner_latches)
                inverted ^= inner_inverted
                nets = pins[in_port]
                msb, lsb = self.modules[cell].ports[in_port][1:]
                net = nets[0] if msb is None else nets[abs(msb - in_bit)]
            elif "SCD" in pins and pin == "Q":
                flops.append(name)
                net = pins["SCD"][0]
            elif BUFFER.match(cell):
                net = pins["A"][0]
            elif INVERTER.match(cell):
                inverted ^= 1
                net = pins["A"][0]
            elif LATCH.match(cell) and pin == "Q":
                latches.append(name)
                net = pins["D"][0]
            else:
                raise ChainError(f"{module_name} {port}[{bit}]: the chain passes through {cell} {name}.{pin}, "
                                 f"which does not shift")
        own = len(flops)
        total = own + sum(block[3] for block in blocks)
        result = {"source": source, "length": total, "own": own, "inverted": inverted,
                  "latches": latches, "flops": flops[::-1], "blocks": blocks[::-1]}
        self.traces[key] = result
        return result


def stitched_lengths(path):
    lengths = None
    with open(path) as handle:
        for line in handle:
            match = STITCH.match(line.strip())
            if match:
                lengths = [int(value) for value in match.group(3).split(",")]
                if sum(lengths) != int(match.group(1)) or len(lengths) != int(match.group(2)):
                    raise ChainError(f"{path}: the stitching line does not add up: {line.strip()}")
    if lengths is None:
        raise ChainError(f"{path}: no stitching line")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains of a netlist and compare them with the stitching")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--stitched", action="append", default=[], metavar="MODULE=LOG")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--blocks", default="",
                        help="instances whose chains follow the top's own, in order, comma-separated")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()
    start = time.time()
    failures = []

    # Read the views
    directions = {}
    for path in options.liberty:
        progress(f"reading {path}")
        read_liberty(path, directions)
    modules = {}
    for path in options.netlist:
        progress(f"reading {path}")
        read_netlist(path, modules)
    if options.top not in modules:
        raise ChainError(f"no module {options.top} in the netlists")
    design = Design(modules, directions)

    # Trace every chain of the top from its scan output back
    top = modules[options.top]
    direction, msb, lsb = top.ports[options.scan_out]
    count = 1 if msb is None else abs(msb - lsb) + 1
    chains = []
    for chain in range(count):
        try:
            trace = design.trace(options.top, options.scan_out, chain)
        except ChainError as error:
            failures.append(f"chain {chain}: {error}")
            chains.append(None)
            continue
        in_port, in_bit = trace["source"]
        if (in_port, in_bit) != (options.scan_in, chain):
            failures.append(f"chain {chain} starts at {in_port}[{in_bit}], not {options.scan_in}[{chain}]")
        chains.append(trace)
        through = ", ".join(f"{block[0]} chain {block[2]}" for block in trace["blocks"])
        progress(f"chain {chain}: {trace['length']} flops"
                 + (f" ({trace['own']} in {options.top}, then {through})" if through else "")
                 + (f", {len(trace['latches'])} lockup latch" if trace["latches"] else "")
                 + (", inverted" if trace["inverted"] else ""))

    # The chains after the top's own pass through the blocks in order
    blocks = [name for name in options.blocks.split(",") if name]
    if blocks:
        cells = {name: cell for cell, name, pins in top.instances}
        per_block = []
        for name in blocks:
            if name not in cells or cells[name] not in modules:
                failures.append(f"no instance {name} of a traced module in {options.top}")
                continue
            direction, msb, lsb = modules[cells[name]].ports[options.scan_out]
            per_block.append(1 if msb is None else abs(msb - lsb) + 1)
        if len(per_block) == len(blocks):
            first = count - sum(per_block)
            chain = first
            for name, chains_of_block in zip(blocks, per_block):
                for bit in range(chains_of_block):
                    trace = chains[chain]
                    through = [(block[0], block[2]) for block in trace["blocks"]] if trace else None
                    if trace and through != [(name, bit)]:
                        failures.append(f"chain {chain} passes through {through}, not {name} chain {bit} alone")
                    chain += 1
            progress(f"chains {first} to {count - 1} pass through {', '.join(blocks)} in order")

    # Each scan flop of each module lies on exactly one chain
    # A spare flop whose output drives nothing stays off the chains until a
    # fix takes it, and is counted apart.
    for name, module in modules.items():
        scan_flops = {inst for cell, inst, pins in module.instances if "SCD" in pins}
        spares = {inst for cell, inst, pins in module.instances
                  if inst in scan_flops and inst.lstrip("\\").startswith("spare_") and not pins.get("Q")}
        if spares:
            progress(f"{name}: {len(spares)} unused spare flops, off the chains")
        scan_flops -= spares
        if not scan_flops:
            continue
        on_chains = []
        for (module_name, port, bit), trace in design.traces.items():
            if module_name == name:
                on_chains.extend(trace["flops"])
        doubled = len(on_chains) - len(set(on_chains))
        missing = scan_flops - set(on_chains)
        progress(f"{name}: {len(scan_flops)} scan flops, {len(set(on_chains))} on chains")
        if doubled:
            failures.append(f"{name}: {doubled} scan flops lie on two chains")
        if missing:
            failures.append(f"{name}: {len(missing)} scan flops lie on no chain, such as {sorted(missing)[0]}")

    # Compare each module's own chains with what the stitching reported
    for entry in options.stitched:
        name, path = entry.split("=", 1)
        expected = stitched_lengths(path)
        found = []
        for chain in range(len(expected)):
            trace = design.traces.get((name, options.scan_out, chain))
            found.append(trace["own"] if trace else None)
        progress(f"{name}: stitching reported {', '.join(map(str, expected))}")
        for chain, (want, have) in enumerate(zip(expected, found)):
            if want != have:
                failures.append(f"{name} chain {chain}: {have} flops in the netlist, {want} stitched")

    # Write the report and the lengths for the bench
    with open(options.report, "w") as report:
        report.write(f"top {options.top}\n")
        for chain, trace in enumerate(chains):
            if trace is None:
                report.write(f"chain {chain} broken\n")
                continue
            blocks = " ".join(f"{block[0]}:{block[2]}" for block in trace["blocks"])
            report.write(f"chain {chain} length {trace['length']} own {trace['own']} "
                         f"latches {len(trace['latches'])} inverted {trace['inverted']}"
                         + (f" through {blocks}" if blocks else "") + "\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
    with open(options.plusargs, "w") as plusargs:
        plusargs.write(f"+chains={count}\n")
        for chain, trace in enumerate(chains):
            if trace is not None:
                plusargs.write(f"+chain_length_{chain}={trace['length']}\n")
                plusargs.write(f"+chain_inverted_{chain}={trace['inverted']}\n")

    lengths = sorted({trace["length"] for trace in chains if trace})
    progress(f"{count} chains, lengths {', '.join(map(str, lengths))}, {time.time() - start:.1f} s")
    for failure in failures:
        print(f"scan-chains: FAIL {failure}", flush=True)
    if failures:
        print(f"scan-chains: FAIL, {len(failures)} faults", flush=True)
        return 1
    print("scan-chains: PASS", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan-chains: FAIL {error}", flush=True)
        sys.exit(1)
