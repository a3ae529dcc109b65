import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--seal", help="seal ring GDS, flattened into the top cell")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(arguments.tech)),
                               os.path.basename(lefdef.map_file))
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"stream: no cell {arguments.top} in {arguments.def_file}")

# CELL LAYOUTS
# The LEF views of the cells are cleared and the kit's layouts take their
# place; the router's via cells stay.
lef_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        lef_cells.add(cell.name)
for path in arguments.gds:
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.name in lef_cells and cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# SEAL RING
if arguments.seal:
    seal = db.Layout()
    seal.read(arguments.seal)
    seal_top = seal.top_cell()
    seal_top.flatten(True)
    for index in seal.layer_indexes():
        target = layout.layer(seal.get_info(index))
        top.shapes(target).insert(seal_top.shapes(index))

# Cells that nothing places are dropped, so the file holds one top cell.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    sys.exit(f"stream: top cells {tops}, not {arguments.top} alone")
layout.write(arguments.output)
print(f"stream: {arguments.output}, {layout.cells()} cells, top {arguments.top}")
