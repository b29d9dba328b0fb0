# TopMetal2 spacing of wide lines

"""Check the kit's TM2.bR on a layout: TopMetal2 lines wider than 5 um keep
5 um from other TopMetal2 where they run side by side for over 50 um.

Run as: $PYTHON_EXE scripts/tm2_spacing.py LAYOUT [--top NAME]
        [--lef TECH.lef --map KIT.map]
LAYOUT is a GDS, or a DEF read with the technology LEF and the kit's layer
map. Straps, rings, pins and signal wires all count. Exits 1 on any
violation, and on a layout with no TopMetal2 at all.
"""

import argparse
import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def load(arguments):
    options = db.LoadLayoutOptions()
    if arguments.layout.lower().endswith(".def"):
        if not arguments.lef or not arguments.map:
            sys.exit("tm2: a DEF needs --lef and --map")
        config = options.lefdef_config
        config.lef_files = arguments.lef
        config.map_file = arguments.map
        config.read_lef_with_def = False
    else:
        layers = db.LayerMap()
        layers.map(db.LayerInfo(*TOP_METAL2), 0)
        options.set_layer_map(layers, False)
    layout = db.Layout()
    layout.read(arguments.layout, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines (TM2.bR)")
    parser.add_argument("layout")
    parser.add_argument("--top")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map")
    arguments = parser.parse_args()

    # Read the layout and its TopMetal2 shapes
    for path in [arguments.layout, arguments.map, *arguments.lef]:
        if path and not os.path.exists(path):
            print(f"tm2: FAIL {path} is missing")
            return 1
    print(f"tm2: reading {arguments.layout}", flush=True)
    layout = load(arguments)
    if arguments.top:
        top = layout.cell(arguments.top)
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        top = None
    if top is None:
        sys.exit(f"tm2: FAIL no single top cell; name one of {[cell.name for cell in layout.top_cells()]}")
    layer = layout.find_layer(db.LayerInfo(*TOP_METAL2))
    if layer is None:
        print("tm2: FAIL the layout has no TopMetal2 layer")
        return 1
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        print(f"tm2: FAIL {top.name} has no TopMetal2 shape")
        return 1

    # Keep the parts of lines wider than 5 um
    # A line of exactly 5 um vanishes when shrunk by half of it, so only
    # wider ones remain.
    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    print(f"tm2: {top.name}: {metal.count()} TopMetal2 shapes, {wide.count()} with parts wider than {WIDE_UM:g} um", flush=True)

    # Measure wide lines against all TopMetal2 where they run side by side
    # Edges closer than 5 um are paired only where each covers the other
    # for over 50 um. The wide parts lie inside the metal they are measured
    # against, which would shield every pair, so shielding is off; two wide
    # lines then give the same pair from both sides, counted once.
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    pairs = wide.separation_check(metal, space, metrics=db.Metrics.Projection, min_projection=run, shielded=False)
    violations = {}
    for pair in pairs.each():
        box = pair.first.bbox() + pair.second.bbox()
        length = min(pair.first.length(), pair.second.length()) * dbu
        violations[(box.left, box.bottom, box.right, box.top)] = (pair.distance() * dbu, length, box)
    for distance, length, box in sorted(violations.values(), key=lambda item: (item[2].left, item[2].bottom)):
        print(f"tm2: violation at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, "
              f"{box.top * dbu:.3f}): {distance:.3f} um apart for {length:.3f} um")
    if violations:
        print(f"tm2: FAIL {len(violations)} violation{'' if len(violations) == 1 else 's'} of TM2.bR")
        return 1
    print("tm2: PASS no wide TopMetal2 lines closer than 5 um over 50 um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
