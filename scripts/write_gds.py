# GDS merge of a routed layout

# Run as: klayout -zz -r scripts/write_gds.py -rd def_file=DEF -rd gds=OUT
#         -rd lyt=KIT.lyt -rd lefs="..." -rd cells="..." -rd top=NAME
import os
import re
import sys

import klayout.db as db

lyt_path = os.path.abspath(lyt)
technology = db.Technology()
technology.load(lyt_path)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.join(os.path.dirname(lyt_path), config.map_file)
config.read_lef_with_def = False

# Read the cells' and macros' layouts first, so that the DEF's instances
# take them in place of their LEF abstracts
layout = db.Layout()
for path in cells.split():
    layout.read(path)
    print(f"gds: read {path}")
known = {cell.name for cell in layout.each_cell()}
layout.read(def_file, options)

top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no top cell {top}")

# Every instance must have a real layout: a master without one would come
# from its LEF abstract and leave holes in the GDS
masters = set()
with open(def_file) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.add(match.group(1))
missing = sorted(masters - known)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} masters, such as {missing[:5]}")

# Drop cells that the top does not use and write
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top_cell.cell_index()]:
    cell.prune_cell()
layout.write(gds)
print(f"gds: wrote {gds}")
