#!/usr/bin/env python3
"""Power by group from a sign-off run"""

import argparse
import json
import math
import re
import sys

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

# The rows carry 17 significant digits, so their sum differs from power_mw
# by rounding alone, about 1e-11 mW; 1 nW stays far above that and below
# the power of any switching cell.
TOLERANCE_MW = 1e-6

# Groups by name or cell, first match taken
GROUPS = [
    ("SRAMs", None, r"RM_IHPSG13_\w+"),
    ("clock tree", r"clkbuf_\S+|clk_root\d+|clk_partitions(_repeater)?\d+|clk_partition_pin\d+", None),
    ("clock balance buffers", r"(axi_clk|u_strip\d+_clk|clk_top)_delay\d+", None),
    ("clock gates", None, r"sg13g2_s?lgcp_\d+"),
    ("setup repair", r"rebuffer\d+", None),
    ("design repair", r"(fanout|load_slew|remap|wire)\d+", None),
    ("hold buffers", r"hold\d+", None),
    ("port buffers", r"(input|output)\d+", None),
    ("partition pin buffers", r"\w+_pin\d+", None),
    ("ECO 1 buffers", r"eco1_buffer_\d+(_\d+)?", None),
    ("scan lockup latches", r"scan_lockup_\d+", None),
    ("spare cells", r"spare_\S+", None),
    ("tie cells", None, r"sg13g2_tie(hi|lo)"),
    ("fill and antenna cells", None, r"sg13g2_(fill_\d+|antennanp)"),
]
CLOCK = ["clock tree", "clock balance buffers", "clock gates"]
MACROS = ["partitions", "SRAMs"]
FILL = re.compile(r"sg13g2_fill_\d+")
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])\w*")


def fail(message):
    print(f"power table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power table: {message}", file=sys.stderr)


def read_figures(path, names):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")
    figures = report.get("figures", {})
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    return report, figures


def read_rows(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if lines[0] != HEADER:
        fail(f"{path}: header is {lines[0]!r}, not {HEADER!r}")
    if lines[-1] != "":
        fail(f"{path}: line {len(lines)} has no line end (file cut short)")
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: line {number} has {len(fields)} columns, not 6: {line!r}")
        try:
            power = [float(value) for value in fields[2:]]
        except ValueError:
            power = []
        if not power or not all(math.isfinite(value) for value in power):
            fail(f"{path}: line {number} has a power that is not a finite number: {line!r}")
        rows.append((fields[0], fields[1], power))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def group_of(name, cell, top, partitions):
    if cell in partitions:
        return "partitions"
    for group, name_pattern, cell_pattern in GROUPS:
        if name_pattern and re.fullmatch(name_pattern, name):
            return group
        if cell_pattern and re.fullmatch(cell_pattern, cell):
            return group
    if not cell.startswith("sg13g2_"):
        return "other"
    # Synthesis names only registers by their hierarchy and the logic of
    # every unit by a flat number (_12345_), so a unit's logic row is
    # usually missing.
    kind = "registers" if REGISTER.fullmatch(cell) else "logic"
    unit = re.match(r"(u_\w+)\.", name)
    if unit:
        return f"{unit.group(1)} {kind}"
    if name.startswith("_"):
        return f"synthesized {kind}"
    if "$" in name and "." not in name:
        return f"{top} own {kind}"
    return "other"


def format_mw(value, scale=1.0):
    return f"{round(value * scale, 3) + 0.0:.3f}"


def list_table(title, head, lines):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in [head] + lines:
        text.append(f"   * - {line[0]}")
        text += [f"     - {cell}" for cell in line[1:]]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a level's sign-off output folder")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=REPORT")
    arguments = parser.parse_args()

    # Read the level's figures and rows
    report, figures = read_figures(f"{arguments.run}/report.json",
                                   ["power_mw", "clock_power_mw", "macro_power_mw", "placed_cells"])
    rows = read_rows(f"{arguments.run}/power/instances.tsv")
    level = report.get("name", arguments.run)
    progress(f"{len(rows):,} rows of {level} from {arguments.run}")

    # Read each partition's power from its own run
    partitions = {}
    for spec in arguments.partition:
        cell, _, path = spec.partition("=")
        _, own = read_figures(path, ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"])
        partitions[cell] = own
        progress(f"{cell} counted at {own['power_mw']:.3f} mW from {path}")

    # Sum rows into groups
    sums = {}
    setup_cells = {}
    placed = 0
    for name, cell, power in rows:
        group = group_of(name, cell, report.get("top", level), partitions)
        # The level's rows for a partition hold 0 W, since its timing view
        # carries no power, so each instance takes its own run's figures.
        if group == "partitions":
            own = partitions[cell]
            power = [power[index] + own[figure] / 1e3 for index, figure in enumerate(
                ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"])]
        entry = sums.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += power[index] * 1e3
        if group == "setup repair":
            count, total = setup_cells.get(cell, (0, 0.0))
            setup_cells[cell] = (count + 1, total + power[3] * 1e3)
        if cell.startswith("sg13g2_") and not FILL.fullmatch(cell):
            placed += 1

    # Check the count and the sum
    # The report's placed_cells counts every row but fill cells and
    # macros, so a row lost whole at a line end shows here.
    if placed != figures["placed_cells"]:
        fail(f"{placed} placed cells in the rows against {figures['placed_cells']} in the report")
    total = sum(entry[4] for entry in sums.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"groups add up to {total:.9f} mW against power_mw {figures['power_mw']:.9f} mW")
    progress(f"groups add up to power_mw within {TOLERANCE_MW * 1e6:g} nW")

    # Order groups: macros, units, the flow's cells, other
    flow = [group for group, _, _ in GROUPS[1:]]
    units = sorted(group for group in sums if group not in MACROS + flow + ["other"])
    order = [group for group in MACROS + units + flow if group in sums] + ["other"]

    # Write the group table
    lines = []
    for group in order + ["total"]:
        entry = sums.get(group, [0, 0.0, 0.0, 0.0, 0.0])
        if group == "total":
            entry = [sum(values) for values in zip(*sums.values())]
        count, internal, switching, leakage, power = entry
        share = f"{round(100 * power / figures['power_mw'], 2) + 0.0:.2f}"
        lines.append([group, f"{count:,}", format_mw(internal), format_mw(switching), format_mw(leakage, 1e3),
                      format_mw(power), share])
    print(list_table(f"Power of {level} by group (typical corner, workload activity)",
                     ["group", "cells", "internal mW", "switching mW", "leakage uW", "total mW", "share %"], lines))

    # Note how partitions are counted
    for cell, own in partitions.items():
        own_rows = [power[3] for _, row_cell, power in rows if row_cell == cell]
        if not own_rows:
            continue
        held = "hold 0 W" if not any(own_rows) else f"hold {format_mw(sum(own_rows), 1e3)} mW, which is added"
        print(f"Each of the {len(own_rows)} instances of {cell} is counted at {own['power_mw']:.3f} mW, the "
              f"power_mw of the partition's own run, split into internal, switching and leakage power as that "
              f"run splits it. The level's own rows for these instances {held}.\n")

    # Compare with the report's figures
    clock_power = sum(sums.get(group, [0] * 5)[4] for group in CLOCK)
    macro_power = sum(sums.get(group, [0] * 5)[4] for group in MACROS)
    lines = [["power_mw", f"{figures['power_mw']:.6f}", "total of the groups", f"{total:.6f}",
              f"checked, within {TOLERANCE_MW * 1e6:g} nW"],
             ["clock_power_mw", f"{figures['clock_power_mw']:.6f}",
              "clock tree, clock balance buffers and clock gates", f"{clock_power:.6f}", "not checked"],
             ["macro_power_mw", f"{figures['macro_power_mw']:.6f}", "partitions and SRAMs", f"{macro_power:.6f}",
              "not checked"]]
    print(list_table(f"Report figures of {level}", ["figure", "report mW", "groups", "groups mW", "check"], lines))

    # Split setup repair by cell
    if setup_cells:
        lines = [[cell, f"{count:,}", format_mw(power)] for cell, (count, power) in
                 sorted(setup_cells.items(), key=lambda item: -item[1][1])]
        print(list_table(f"Setup repair of {level} by cell", ["cell", "cells", "total mW"], lines), end="")


if __name__ == "__main__":
    main()
