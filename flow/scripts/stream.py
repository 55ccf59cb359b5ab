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
# A block's own layout replaces its abstract. Its cells that the top already
# holds (standard cells, vias) are not read again, so the GDS keeps one copy
# of each master and the block's instances point at the top's.
def def_placements(path, master):
    units = 1000.0
    found = []
    pattern = re.compile(r"-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.search(line)
            if match:
                found.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)))
    return found


def lef_size(paths, master):
    for path in paths:
        text = open(path).read()
        match = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    sys.exit(f"stream: no LEF gives the size of {master}")


# The DEF location is the lower left of the placed outline. Each orientation
# is the turn or mirror and the shift that keeps the outline there.
def placement(orient, x, y, width, height):
    table = {
        "N": (db.DTrans.R0, x, y),
        "FN": (db.DTrans.M90, x + width, y),
        "S": (db.DTrans.R180, x + width, y + height),
        "FS": (db.DTrans.M0, x, y + height),
    }
    if orient not in table:
        sys.exit(f"stream: orientation {orient} of a hardened block is not handled")
    rotation, dx, dy = table[orient]
    return db.DCplxTrans(db.DTrans(rotation), 1.0, db.DVector(dx, dy))


for entry in args.block:
    name, path = entry.split("=", 1)
    abstract = layout.cell(name)
    if abstract is None:
        sys.exit(f"stream: the DEF has no block {name}")
    abstract.name = name + "_abstract"
    options_block = db.LoadLayoutOptions()
    options_block.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options_block)
    block = layout.cell(name)
    if block is None or block.cell_index() == abstract.cell_index():
        sys.exit(f"stream: {path} has no cell {name}")
    if block.child_cells() == 0:
        sys.exit(f"stream: the cell {name} of {path} has no instances")

    # Every instance of the abstract moves to the block, placed as the DEF says
    width, height = lef_size(args.lef, name)
    wanted = def_placements(args.def_file, name)
    instances = [inst for inst in top.each_inst() if inst.cell_index == abstract.cell_index()]
    if len(instances) != len(wanted):
        sys.exit(f"stream: {len(instances)} instances of {name} in the layout, {len(wanted)} in the DEF")
    for inst in instances:
        anchor = inst.dcplx_trans.disp
        match = [w for w in wanted if abs(w[1] - anchor.x) < 1e-3 and abs(w[2] - anchor.y) < 1e-3]
        if len(match) != 1:
            sys.exit(f"stream: an instance of {name} at {anchor} matches no single DEF placement")
        instance_name, x, y, orient = match[0]
        inst.cell_index = block.cell_index()
        inst.dcplx_trans = placement(orient, x, y, width, height)
        box = inst.dbbox()
        outline = db.DBox(x, y, x + width, y + height)
        if not outline.contains(db.DPoint(box.center().x, box.center().y)) or abs(box.width() - width) > 1.0:
            sys.exit(f"stream: {instance_name} lands at {box}, not on its outline {outline}")
        print(f"stream: {instance_name} placed {orient} at {x:.3f} {y:.3f}")
    abstract.delete()
    replaced.add(name)
    for index in block.called_cells():
        replaced.add(layout.cell(index).name)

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

# Without time stamps, a rebuild of the same layout gives the same file
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"stream: {args.out}, top cell {top.name}, {len(replaced)} cells with their own layout")
