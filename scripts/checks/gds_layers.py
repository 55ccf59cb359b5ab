import argparse
import sys
import time

import klayout.db as db

# Layers that a metal-only change may redraw: V1 and M2 to M9 with their
# pins, labels and blockages. Every other layer (wells, fins, gates, active,
# implants, LIG, LISD, V0, M1 and any layer not named here) must stay.
METAL_LAYERS = {21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of revision A")
parser.add_argument("--after", required=True, help="GDS of the changed revision")
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
args = parser.parse_args()


def load(path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(args.top)
    if cell is None:
        sys.exit(f"FAIL gds_layers: {path} has no cell {args.top}")
    return layout, cell


start = time.time()
before, before_top = load(args.before)
after, after_top = load(args.after)
if abs(before.dbu - after.dbu) > 1e-12:
    sys.exit(f"FAIL gds_layers: database units differ ({before.dbu} and {after.dbu})")

layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return layout.layer(layer, datatype) if index is None else index


# XOR BY LAYER
# Both layouts are flattened tile by tile, so that the shapes of every cell,
# via and hardened block count where they are placed.
failed = []
print(f"{'layer':>8} {'kind':<5} {'xor':>8} {'xor um2':>12}")
for layer, datatype in layers:
    index_before = layer_index(before, layer, datatype)
    index_after = layer_index(after, layer, datatype)
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("a", before, before_top.cell_index(), index_before)
    processor.input("b", after, after_top.cell_index(), index_after)
    processor.output("x", difference)
    processor.tile_size(args.tile, args.tile)
    processor.dbu = before.dbu
    processor.threads = args.threads
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"xor {layer}/{datatype}")
    kind = "metal" if layer in METAL_LAYERS else "base"
    area = difference.area() * before.dbu * before.dbu
    print(f"{layer:>4}/{datatype:<3} {kind:<5} {difference.count():>8} {area:>12.4f}")
    if kind == "base" and not difference.is_empty():
        box = difference.bbox().to_dtype(before.dbu)
        failed.append(f"FAIL {layer}/{datatype}: {difference.count()} shapes differ, {area:.4f} um2 within {box}")

for line in failed:
    print(line)
base = sum(1 for layer, datatype in layers if layer not in METAL_LAYERS)
print(f"gds_layers: {len(layers)} layers compared, {base} of them base layers, {len(failed)} base layers differ, "
      f"{time.time() - start:.0f} s")
print("GDS LAYERS FAIL" if failed else "GDS LAYERS PASS")
sys.exit(1 if failed else 0)
