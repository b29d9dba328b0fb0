#!/usr/bin/env python3
"""Faulty netlist copies for the failing cases of the netlist checks"""

import argparse
import re
import sys

from scan_chains import ChainError, Design, read_liberty, read_netlist


def progress(text):
    print(f"scan-faults: {text}", flush=True)


def escaped(name):
    """Write a net or instance name as the netlist spells it."""
    return name + " " if name.startswith("\\") else name


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(escaped(name)) + r"\s*\(", text)
    if not match:
        raise ChainError(f"instance {name} not found in the text")
    end = text.index(");", match.end())
    return match.start(), end + 2


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    pattern = re.compile(r"\." + pin + r"\(\s*[^)]*?\s*\)")
    if not pattern.search(block):
        raise ChainError(f"{name} has no pin {pin}")
    block = pattern.sub(lambda _: f".{pin}({escaped(net)})", block, count=1)
    return text[:start] + block + text[end:]


def load(options):
    directions = {}
    for path in options.liberty:
        read_liberty(path, directions)
    modules = read_netlist(options.netlist, {})
    with open(options.netlist) as handle:
        text = handle.read()
    return Design(modules, directions), modules[options.top], text


# Skip one flop of a chain: its successor takes the flop's own scan input
def skip_flop(design, module, text, options):
    trace = design.trace(module.name, "scan_out", options.chain)
    flops = trace["flops"]
    if len(flops) < 3:
        raise ChainError(f"chain {options.chain} is too short to break")
    middle = len(flops) // 2
    skipped, successor = flops[middle], flops[middle + 1]
    pins = {name: pins for cell, name, pins in module.instances}
    progress(f"chain {options.chain}: {successor} now shifts from the input of {skipped}, "
             f"which leaves the chain ({len(flops) - 1} flops)")
    return reconnect(text, successor, "SCD", pins[skipped]["SCD"][0])


# Tie one flop's scan enable low, so that it captures instead of shifting
def drop_enable(design, module, text, options):
    trace = design.trace(module.name, "scan_out", options.chain)
    flop = trace["flops"][len(trace["flops"]) // 2]
    progress(f"chain {options.chain}: scan enable of {flop} tied low")
    return reconnect(text, flop, "SCE", "1'b0")


# Take the reset off the register behind an output and make it hold
def hold_output(design, module, text, options):
    drivers = design.driver_map(module)
    net = options.port
    while True:
        net = module.assigns.get(net, net)
        if net not in drivers:
            raise ChainError(f"no register drives {options.port}")
        cell, name, pins, pin, bit = drivers[net]
        if "RESET_B" in pins and pin == "Q":
            break
        if "A" not in pins:
            raise ChainError(f"{options.port} comes from {cell} {name}, not through buffers from a register")
        net = pins["A"][0]
    progress(f"{options.port}: register {name} holds its own output and has no reset")
    text = reconnect(text, name, "RESET_B", "1'b1")
    text = reconnect(text, name, "D", pins["Q"][0])
    if "SCD" in pins:
        text = reconnect(text, name, "SCE", "1'b0")
    return text


# Delay every output port whose name matches by one register on the clock port
def delay_outputs(design, module, text, options):
    pattern = re.compile(options.ports)
    ports = []
    for port, (direction, msb, lsb) in module.ports.items():
        if direction != "output" or not pattern.fullmatch(port):
            continue
        if msb is None:
            ports.append(port)
        else:
            ports.extend(f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
    if not ports:
        raise ChainError(f"no output port matches {options.ports}")
    added = []
    for port in ports:
        early = "early_" + re.sub(r"\W", "_", port).strip("_")
        connection = re.compile(r"\.(\w+)\(\s*" + re.escape(port) + r"\s*\)")
        text, count = connection.subn(lambda match: f".{match.group(1)}({early})", text)
        if count != 1:
            raise ChainError(f"{port} is connected {count} times, expected once")
        added.append(f" wire {early};\n sg13g2_dfrbpq_1 late_{early[6:]} (.CLK({options.clock}), "
                     f".D({early}), .RESET_B({options.reset}), .Q({port}));\n")
    end = text.rindex("endmodule")
    progress(f"{len(ports)} outputs delayed by a register: {options.ports}")
    return text[:end] + "".join(added) + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a netlist")
    parser.add_argument("fault", choices=["skip-flop", "drop-enable", "hold-output", "delay-outputs"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--port", default="flag_valid")
    parser.add_argument("--ports", default="flag_.*")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    options = parser.parse_args()

    progress(f"{options.fault} in {options.netlist}")
    design, module, text = load(options)
    change = {"skip-flop": skip_flop, "drop-enable": drop_enable,
              "hold-output": hold_output, "delay-outputs": delay_outputs}[options.fault]
    text = change(design, module, text, options)
    with open(options.out, "w") as handle:
        handle.write(text)
    progress(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, OSError, ValueError) as error:
        print(f"scan-faults: FAIL {error}", flush=True)
        sys.exit(1)
