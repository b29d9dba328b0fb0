#!/usr/bin/env python3
"""Splice routed nets into a DEF"""

import argparse
import re
import sys


def read_sections(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"splice: no NETS section in {path}")
    return text, match


def split_nets(body):
    entries = {}
    order = []
    current = []
    for line in body.splitlines(keepends=True):
        if re.match(r"^\s*- ", line) and current:
            raise ValueError(f"net entry without its end before: {line.strip()[:60]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            name = re.match(r"^\s*- (\S+)", current[0]).group(1)
            entries[name] = "".join(current)
            order.append(name)
            current = []
    if current:
        raise ValueError("the last net entry has no end")
    return entries, order


def wiring_layers(entry):
    """Layers and cut layers that a net entry's wiring touches"""
    layers = set()
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", entry):
        layers.add(match.group(1))
    for match in re.finditer(r"\)\s+(Via\d|TopVia\d)\w*", entry):
        layers.add(match.group(1))
    return layers


def components(text):
    match = re.search(r"^COMPONENTS \d+ ;\n.*?^END COMPONENTS\n", text, re.M | re.S)
    return match.group(0) if match else None


def main():
    parser = argparse.ArgumentParser(description="Replace the entries of the listed nets in a DEF by those of another DEF")
    parser.add_argument("start", help="DEF whose other nets stay as they are")
    parser.add_argument("changes", help="DEF that holds the listed nets, routed")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("out")
    options = parser.parse_args()

    start_text, start_match = read_sections(options.start)
    change_text, change_match = read_sections(options.changes)
    with open(options.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]

    # Cells and places must be the start's
    if components(start_text) != components(change_text):
        sys.exit("splice: the COMPONENTS sections differ; the fix must add, remove or move no cell")

    start_nets, order = split_nets(start_match.group(2))
    change_nets, _ = split_nets(change_match.group(2))
    missing = [name for name in names if name not in change_nets]
    if missing:
        sys.exit(f"splice: {len(missing)} listed nets are not in {options.changes}: {', '.join(missing[:5])}")
    unrouted = [name for name in names if "ROUTED" not in change_nets[name] and change_nets[name].count("(") > 1]
    if unrouted:
        sys.exit(f"splice: {len(unrouted)} listed nets with pins have no wires: {', '.join(unrouted[:5])}")

    # Name the layers whose wiring changes
    touched = set()
    for name in names:
        touched |= wiring_layers(change_nets[name])
        if name in start_nets:
            touched |= wiring_layers(start_nets[name])
    order_key = lambda layer: (0 if layer.startswith(("Metal", "Via")) else 1, layer[-1], layer.startswith("Via"))
    print(f"splice: wiring changes on {', '.join(sorted(touched, key=order_key))}")

    # Replace the listed nets and append the new ones
    added = [name for name in names if name not in start_nets]
    for name in names:
        start_nets[name] = change_nets[name]
    order += added
    body = "".join(start_nets[name] for name in order)
    section = f"NETS {len(order)} ;\n{body}END NETS\n"
    with open(options.out, "w") as handle:
        handle.write(start_text[:start_match.start()] + section + start_text[start_match.end():])
    print(f"splice: {len(names) - len(added)} nets replaced and {len(added)} added, {len(order)} nets in {options.out}")


if __name__ == "__main__":
    main()
