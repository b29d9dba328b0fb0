#!/usr/bin/env python3
"""Standard-cell area and count of a level by class, at one or more stages.

usage: area_table.py CELL_LEF NETLIST LABEL=DEF [LABEL=DEF ...]

CELL_LEF  the kit's standard-cell LEF, for the cells' sizes
NETLIST   the level's synthesized netlist, which names the cells that
          synthesis made and the masters that it chose
LABEL=DEF a stage's layout; LABEL heads its columns

Each cell falls into the first class that matches it.  Cells that
synthesis made are counted at the size that synthesis chose; what scan
and the repairs changed in their size is counted in rows of its own.
Macros and filler are left out, as in the flow's cell area.  A cell that
no class takes stops the script.
"""

import re
import sys

SCAN_MASTER = re.compile(r"^sg13g2_sdfrbpq?_\d+$")


def lef_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not sizes:
        sys.exit(f"area_table: no cell sizes in {path}")
    return sizes


def netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s+(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\($")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        sys.exit(f"area_table: no cells in {path}")
    return cells


def def_cells(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                cells[words[1].replace("\\", "")] = words[2]
    if not cells:
        sys.exit(f"area_table: no components in {path}")
    return cells


# Classes of cells the flow adds, by the names its steps give them
ADDED = [
    ("clock tree buffers", lambda n, m: n.startswith("clkbuf_") or n.startswith("clkload")),
    ("hold buffers", lambda n, m: re.fullmatch(r"hold\d+", n) is not None),
    ("port buffers", lambda n, m: re.fullmatch(r"(input|output)\d+", n) is not None),
    ("design repair buffers (fanout, slew, load, wire)",
     lambda n, m: re.fullmatch(r"(fanout|load_slew|wire|max_length|split)\d+", n) is not None),
    ("placement and timing repair buffers and inverters",
     lambda n, m: re.fullmatch(r"rebuffer\d+", n) is not None),
    ("timing repair rebuilt logic", lambda n, m: re.fullmatch(r"remap\d+", n) is not None),
    ("antenna diodes", lambda n, m: n.startswith("ANTENNA_")),
]

ROWS = [
    "logic from synthesis, at its size",
    "buffers and inverters from synthesis, at their size",
    "registers from synthesis, at their size",
    "scan: flops swapped for scan flops",
    "clock gates",
    "tie cells",
    "port buffers",
    "design repair buffers (fanout, slew, load, wire)",
    "placement and timing repair buffers and inverters",
    "timing repair rebuilt logic",
    "resized by repairs (area change of synthesis's cells)",
    "clock tree buffers",
    "hold buffers",
    "antenna diodes",
]


def classify(cells, synth, sizes):
    rows = {row: [0, 0.0] for row in ROWS}

    def add(row, count, area):
        rows[row][0] += count
        rows[row][1] += area

    for name, master in cells.items():
        if master.startswith("RM_") or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in sizes:
            sys.exit(f"area_table: no size for {master} ({name})")
        area = sizes[master]
        if master.startswith("sg13g2_tie"):
            add("tie cells", 1, area)
            continue
        if "lgcp" in master:
            add("clock gates", 1, area)
            continue
        added = next((row for row, test in ADDED if test(name, master)), None)
        if added:
            add(added, 1, area)
            continue
        if name not in synth:
            sys.exit(f"area_table: no class for {name} ({master})")
        first = synth[name]
        base = sizes[first]
        if SCAN_MASTER.match(master) and not SCAN_MASTER.match(first):
            scan_size = sizes[re.sub(r"^sg13g2_dfrbpq?", "sg13g2_sdfrbpq", first)]
            add("registers from synthesis, at their size", 1, base)
            add("scan: flops swapped for scan flops", 0, scan_size - base)
            add("resized by repairs (area change of synthesis's cells)", 0, area - scan_size)
            continue
        if re.match(r"sg13g2_(buf|inv)_", first):
            add("buffers and inverters from synthesis, at their size", 1, base)
        elif re.match(r"sg13g2_s?df", first):
            add("registers from synthesis, at their size", 1, base)
        else:
            add("logic from synthesis, at its size", 1, base)
        if master != first:
            add("resized by repairs (area change of synthesis's cells)", 0, area - base)
    return rows


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    sizes = lef_sizes(argv[1])
    synth = netlist_cells(argv[2])
    columns = []
    for spec in argv[3:]:
        label, _, path = spec.partition("=")
        if not path:
            sys.exit(f"area_table: {spec} is not LABEL=DEF")
        columns.append((label, classify(def_cells(path), synth, sizes)))

    head = ["class"]
    for label, _ in columns:
        head += [f"{label} count", f"{label} um2"]
    lines = [head]
    totals = [[0, 0.0] for _ in columns]
    for row in ROWS:
        line = [row]
        for index, (_, rows) in enumerate(columns):
            count, area = rows[row]
            totals[index][0] += count
            totals[index][1] += area
            line += [str(count) if count else "", f"{area:,.0f}"]
        lines.append(line)
    line = ["total standard cells"]
    for count, area in totals:
        line += [str(count), f"{area:,.0f}"]
    lines.append(line)

    widths = [max(len(line[i]) for line in lines) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    for index, line in enumerate(lines):
        print("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(line)).rstrip())
        if index == 0 or index == len(lines) - 2:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main(sys.argv)
