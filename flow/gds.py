import argparse
import os
import sys

import klayout.db as db

# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE DEF
# The technology file's LEF list counts from the DEF's folder, so the LEF
# files are given here in full, or the GDS loses its vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# CELL LAYOUTS
# Each cell that the DEF places is an empty cell until its layout is read
# over it. Macros that have no layout stay empty and count as black boxes.
placed = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
for path in args.gds:
    layout.read(path)
empty = sorted(name for name in placed if layout.cell(name).is_empty())
missing = [name for name in empty if not name.startswith("fake")]
if missing:
    sys.exit(f"gds: cells without a layout: {' '.join(missing)}")

# PIN SHAPES
# The block's pins are read onto the pin datatype alone. They are copied to
# the drawn metal too, so that the wire that meets a pin reaches metal.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    pin = layout.layer(info.layer, info.datatype)
    shapes = top.shapes(pin)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)

# The libraries bring every cell they hold; those that the design does not
# place are dropped, so the GDS has one top cell.
unused = [cell.cell_index() for cell in layout.top_cells() if cell.name != args.top]
for index in unused:
    layout.prune_cell(index, -1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"gds: top cells {tops}, expected {args.top} alone")

layout.write(args.out)
print(f"gds: {args.out}, {len(placed)} cells, {len(unused)} unused library cells dropped, {len(empty)} empty ({' '.join(empty)}), {copied} pin shapes copied to metal")
