#!/usr/bin/env python3
# Nets of one routed netlist found again in another by their truth tables

import argparse
import random
import re
import sys

SEQUENTIAL = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dll", "sg13g2_dlh")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "L_HI", "L_LO")


def cell_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for cell in re.finditer(r"\n  cell \((\w+)\)\s*\{(.*?)(?=\n  cell \(|\Z)", text, re.S):
        for pin in re.finditer(r'pin\s*\("?(\w+)"?\)\s*\{(.*?)\n    \}', cell.group(2), re.S):
            function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin.group(2))
            if function:
                functions[(cell.group(1), pin.group(1))] = function.group(1).strip()
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", expression)


def read_netlist(path, functions):
    text = open(path).read()
    drivers = {}
    count = 0
    for instance in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = instance.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        count += 1
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and (cell, pin) in functions:
                drivers[net] = (cell, name.lstrip("\\"), pin, pins)
    if not count:
        sys.exit(f"match_nets: no cell of the kit in {path}")
    return drivers


def leaf(drivers, net):
    if net not in drivers:
        return "net:" + net
    cell, name, pin, _ = drivers[net]
    return f"register:{name}:{pin}" if cell.startswith(SEQUENTIAL) else None


def support(drivers, functions, net, seen):
    if net not in seen:
        name = leaf(drivers, net)
        if net.startswith("1'b"):
            seen[net] = frozenset()
        elif name:
            seen[net] = frozenset([name])
        else:
            cell, _, _, pins = drivers[net]
            inputs = [n for p, n in pins.items() if (cell, p) not in functions]
            seen[net] = frozenset().union(*(support(drivers, functions, n, seen) for n in inputs))
    return seen[net]


def simulator(drivers, functions, fixed, width, seed):
    mask = (1 << width) - 1
    draw = random.Random(seed)
    free = {}
    values = {}
    compiled = {}

    def value(net):
        if net in values:
            return values[net]
        if net.startswith("1'b"):
            return mask if net.endswith("1") else 0
        name = leaf(drivers, net)
        if name:
            result = fixed.get(name)
            if result is None:
                result = free.setdefault(name, draw.getrandbits(width))
        else:
            cell, _, pin, pins = drivers[net]
            function = functions[(cell, pin)]
            if function in ("0", "1"):
                result = mask if function == "1" else 0
            else:
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile(python_expression(function), key[0], "eval")
                inputs = {p: value(n) for p, n in pins.items() if (cell, p) not in functions}
                result = eval(compiled[key], {}, inputs) & mask
        values[net] = result
        return result

    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("reference")
    parser.add_argument("netlist")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    functions = cell_functions(args.liberty)
    reference = read_netlist(args.reference, functions)
    netlist = read_netlist(args.netlist, functions)
    status = 0
    for net in args.nets:
        if net not in reference:
            print(f"match_nets: {net} has no driver in {args.reference}")
            status = 1
            continue

        # Give the support every combination, repeated to a wide word
        inputs = sorted(support(reference, functions, net, {}))
        if len(inputs) > 16:
            print(f"match_nets: {net} depends on {len(inputs)} inputs, more than 16")
            status = 1
            continue
        combinations = 1 << len(inputs)
        width = max(combinations, 512)
        fixed = {}
        for index, name in enumerate(inputs):
            fixed[name] = sum(1 << bit for bit in range(width) if (bit % combinations) >> index & 1)
        table = simulator(reference, functions, fixed, width, 1)(net)

        # Keep the nets that match under three random fills of the other inputs
        mask = (1 << width) - 1
        found = None
        for seed in (1, 2, 3):
            value = simulator(netlist, functions, fixed, width, seed)
            matches = set()
            for candidate in netlist:
                result = value(candidate)
                if result == table:
                    matches.add(candidate)
                elif result == table ^ mask:
                    matches.add("~" + candidate)
            found = matches if found is None else found & matches
        names = ", ".join(name.split(":", 1)[1] for name in inputs)
        print(f"{net}: {len(found)} matches over {names}")
        for match in sorted(found, key=lambda name: (name.lstrip("~").startswith("net"), name)):
            print(f"    {match}")
        if not found:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
