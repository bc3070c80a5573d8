import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[], help="the cells' layouts")
parser.add_argument("--allow-empty", action="append", default=[], help="cells drawn as black boxes")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH THE PLATFORM'S LAYER MAP
# Cells come in as empty placeholders that the cells' GDS files fill, so that they stay instances.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: the DEF has no cell {args.top}")

# CELL LAYOUTS
# A cell keeps the layout of the first file that draws it, since a block's GDS brings its own copy
# of the kit's cells and a second copy would be added to the first.
cells = db.LoadLayoutOptions()
cells.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(path, cells)

empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
        continue
    empty.append(cell.name)
if empty:
    sys.exit(f"merge_gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

# PINS
# The DEF reader puts the block's pins on the pin datatype alone. They are copied to the drawn
# datatype as well, because a wire of the level above ends on the pin's metal.
pin_datatype = config.pins_datatype
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    top.shapes(drawn).insert(top.shapes(index))

# Cells that no instance uses came in with the cell files.
top_index = top.cell_index()
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_index:
        cell.prune_cell()

layout.write(args.out)
print(f"merge_gds: wrote {args.out} with {len(list(layout.each_cell())) - 1} cells")
