#!/usr/bin/env python3
"""Compare the partition's pins in the routed top with its stated port conditions.

Reads the table that scripts/port_conditions.tcl writes (one line a pin of
each instance, at the slow corner on sign-off's parasitics), the drivers and
loads that the partition's constraints state, and the kit's slow Liberty.
For each port group it takes the worst pin over the four instances and
checks:

- load: the net outside the partition's own pin is at most the stated load;
- driver (inputs): the driving cell gives an edge into the stated load and
  the pin's own capacitance no slower than the stated driver does, both read
  from the slow Liberty at its sharpest input edge, as the partition's
  sign-off reads a driving cell;
- edge (inputs): the edge at the pin is at most what the stated driver gives
  into the stated load and the pin's own capacitance.

An input held by a tie cell has no edge and is counted apart. A pin that no
stated condition names, a driver missing from the Liberty, or a line that
can't be read fails the check. Exit 0 only if every group keeps every
condition.
"""

import argparse
import bisect
import fnmatch
import re
import sys


def fail(message):
    print(f"ports: FAIL {message}")
    sys.exit(1)


# Constraints

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def stated_drivers(path):
    """[(patterns, cell, load_ff)] from the 'set drivers {...}' list."""
    text = read_text(path)
    match = re.search(r"^set drivers \{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        fail(f"no driver list in {path}")
    found = []
    for line in match.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        entry = re.fullmatch(r"\{([^}]*)\}\s+(\S+)\s+([0-9.]+)", line)
        if not entry:
            fail(f"unread line in the driver list of {path}: {line}")
        found.append((entry.group(1).split(), entry.group(2), float(entry.group(3)) * 1000.0))
    if not found:
        fail(f"empty driver list in {path}")
    return found


def stated_loads(path):
    """[(patterns, load_ff)] from 'set_load X [get_ports {...}]' lines."""
    found = []
    for line in read_text(path).splitlines():
        if not line.startswith("set_load"):
            continue
        entry = re.fullmatch(r"set_load\s+([0-9.]+)\s+\[get_ports\s+\{?([^}\]]*)\}?\]", line.strip())
        if not entry:
            fail(f"unread set_load line in {path}: {line}")
        found.append((entry.group(2).split(), float(entry.group(1)) * 1000.0))
    return found


def matches(patterns, name):
    base = re.sub(r"\[.*$", "", name)
    return any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


# Liberty

class Liberty:
    def __init__(self, path):
        self.text = read_text(path)
        self.cells = {}

    def block(self, start):
        """Text inside the braces that open at or after start."""
        depth = 0
        begin = self.text.index("{", start)
        for index in range(begin, len(self.text)):
            char = self.text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return self.text[begin + 1:index]
        fail("unbalanced braces in the Liberty")

    @staticmethod
    def children(text, kind):
        """(name, body) of each group of this kind at the top level of text."""
        found = []
        depth = 0
        index = 0
        pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
        while index < len(text):
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif depth == 0:
                match = pattern.match(text, index)
                if match:
                    inner = 1
                    cursor = match.end()
                    while inner:
                        if text[cursor] == "{":
                            inner += 1
                        elif text[cursor] == "}":
                            inner -= 1
                        cursor += 1
                    found.append((match.group(1), text[match.end():cursor - 1]))
                    index = cursor
                    continue
            index += 1
        return found

    def transitions(self, cell, pin):
        """Output edge tables of every arc into a cell's output pin."""
        key = (cell, pin)
        if key in self.cells:
            return self.cells[key]
        match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", self.text)
        if not match:
            fail(f"cell {cell} is not in the Liberty")
        body = self.block(match.start())
        tables = []
        for name, pin_body in self.children(body, "pin"):
            if name != pin:
                continue
            for _, timing in self.children(pin_body, "timing"):
                for kind in ("rise_transition", "fall_transition"):
                    for _, table in self.children(timing, kind):
                        tables.append(self.table(table, cell, pin))
        if not tables:
            fail(f"no edge table into {cell}/{pin}")
        self.cells[key] = tables
        return tables

    @staticmethod
    def table(text, cell, pin):
        index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", text)
        index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", text)
        values = re.search(r"values\s*\((.*?)\)\s*;", text, re.S)
        if not (index_1 and index_2 and values):
            fail(f"unread edge table of {cell}/{pin}")
        rows = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
        return ([float(x) for x in index_1.group(1).split(",")],
                [float(x) for x in index_2.group(1).split(",")], rows)

    def edge(self, cell, pin, load_ff):
        """Slowest output edge in ns into the load, at the sharpest input edge."""
        load = load_ff / 1000.0
        worst = 0.0
        for slews, loads, rows in self.transitions(cell, pin):
            worst = max(worst, interpolate(loads, rows[0], load))
        return worst


def interpolate(points, values, x):
    """Linear in x, extrapolated past either end as the timer does."""
    if len(points) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(points, x), 1), len(points) - 1)
    x0, x1 = points[index - 1], points[index]
    y0, y1 = values[index - 1], values[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# Measurement

def read_pins(path):
    pins = []
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != [
            "instance", "pin", "group", "direction", "driver_cell", "driver_pin", "load_ff", "own_ff", "slew_ns"]:
        fail(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 9:
            fail(f"unread line in {path}: {line}")
        instance, pin, group, direction, cell, driver_pin, load, own, slew = fields
        try:
            load = float(load)
            own = float(own)
            slew = None if slew == "-" else float(slew)
        except ValueError:
            fail(f"unread figure in {path}: {line}")
        if direction not in ("input", "output") or (direction == "input") != (slew is not None):
            fail(f"unread direction in {path}: {line}")
        pins.append(dict(instance=instance, pin=pin, group=group, direction=direction, cell=cell,
                         driver_pin=driver_pin, load=load, own=own, slew=slew))
    if not pins:
        fail(f"no pin in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pins", help="table of scripts/port_conditions.tcl")
    parser.add_argument("--drive-sdc", required=True, help="the partition's driver constraints")
    parser.add_argument("--load-sdc", required=True, help="the partition's constraints with its output loads")
    parser.add_argument("--liberty", required=True, help="the kit's slow Liberty")
    parser.add_argument("--instances", type=int, default=4)
    args = parser.parse_args()

    drivers = stated_drivers(args.drive_sdc)
    loads = stated_loads(args.load_sdc)
    liberty = Liberty(args.liberty)
    pins = read_pins(args.pins)

    instances = sorted({pin["instance"] for pin in pins})
    if len(instances) != args.instances:
        fail(f"{len(instances)} instances in {args.pins}, not {args.instances}")

    groups = {}
    ties = 0
    for pin in pins:
        if pin["direction"] == "input":
            stated = [entry for entry in drivers if matches(entry[0], pin["pin"])]
            if not stated:
                fail(f"no stated driver for input {pin['instance']}/{pin['pin']}")
            patterns, cell, load = stated[0]
            if pin["cell"].startswith("sg13g2_tie"):
                ties += 1
                continue
            if pin["cell"] == "port":
                fail(f"{pin['instance']}/{pin['pin']} is driven straight from the top's port {pin['driver_pin']}")
            stated_edge = liberty.edge(cell, "X", load + pin["own"])
            driver_edge = liberty.edge(pin["cell"], pin["driver_pin"], load + pin["own"])
            checks = [("load", pin["load"], load), ("driver", driver_edge, stated_edge),
                      ("edge", pin["slew"], stated_edge)]
            key = (pin["group"], "input", cell, load)
        else:
            stated = [entry for entry in loads if matches(entry[0], pin["pin"])]
            if not stated:
                fail(f"no stated load for output {pin['instance']}/{pin['pin']}")
            patterns, load = stated[0]
            checks = [("load", pin["load"], load)]
            key = (pin["group"], "output", "-", load)
        entry = groups.setdefault(key, {"pins": 0})
        entry["pins"] += 1
        for name, measured, limit in checks:
            worst = entry.get(name)
            if worst is None or measured - limit > worst[0] - worst[1]:
                entry[name] = (measured, limit, f"{pin['instance']}/{pin['pin']}", pin["cell"])

    failures = 0
    print("ports: group      dir     stated             check   worst pin                    driver                measured    stated  verdict")
    for (group, direction, cell, load), entry in sorted(groups.items()):
        for name in ("load", "driver", "edge"):
            if name not in entry:
                continue
            measured, limit, where, driver = entry[name]
            unit = "fF" if name == "load" else "ns"
            verdict = "PASS" if measured <= limit * 1.0005 + 1e-9 else "FAIL"
            failures += verdict == "FAIL"
            stated = f"{cell} {load:.0f} fF" if direction == "input" else f"{load:.0f} fF"
            print(f"ports: {group:<10} {direction:<7} {stated:<18} {name:<7} {where:<28} {driver:<20} "
                  f"{measured:8.3f} {limit:8.3f} {unit}  {verdict}")
    print(f"ports: {len(pins)} pins over {len(instances)} instances, {ties} inputs held by tie cells")
    if failures:
        print(f"ports: FAIL {failures} conditions exceeded")
        sys.exit(1)
    print("ports: PASS every group keeps the partition's stated drivers and loads")


if __name__ == "__main__":
    main()
