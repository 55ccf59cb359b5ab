import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--block", nargs="*", default=[], help="NAME=GDS of a hardened block")
parser.add_argument("--empty", default="", help="regular expression of cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH THE PLATFORM'S LAYER MAP
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
# The options hand out copies, so the LEF list is set on a copy and put back
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()


def source_cells(path):
    source = db.Layout()
    source.read(path)
    return source, {cell.name: cell for cell in source.each_cell()}


# STANDARD CELLS
# Each cell that the DEF reader drew from its LEF gets the cell's own layout.
replaced = set()
for path in args.cells:
    source, cells = source_cells(path)
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name in replaced or cell.name not in cells:
            continue
        cell.clear()
        cell.copy_tree(cells[cell.name])
        replaced.add(cell.name)

# HARDENED BLOCKS
# A block's own layout replaces its abstract. Cells below it that the top
# already holds are shared, so the GDS keeps one copy of each master.
for entry in args.block:
    name, path = entry.split("=", 1)
    target = layout.cell(name)
    if target is None:
        sys.exit(f"stream: the DEF has no block {name}")
    source, cells = source_cells(path)
    if name not in cells:
        sys.exit(f"stream: {path} has no cell {name}")
    target.clear()
    mapping = db.CellMapping()
    mapping.from_names_full(target, cells[name])
    target.copy_tree_shapes(cells[name], mapping)
    replaced.add(name)
    for cell in source.each_cell():
        replaced.add(cell.name)

# CELLS WITHOUT LAYOUT
# Vias that the DEF defines are cells of the reader's own, named VIA_*.
missing = sorted(
    cell.name for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.name not in replaced and cell.parent_cells() > 0
    and not cell.name.startswith("VIA_")
    and not (args.empty and re.fullmatch(args.empty, cell.name))
)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print(f"stream: {args.out}, top cell {top.name}, {len(replaced)} cells with their own layout")
