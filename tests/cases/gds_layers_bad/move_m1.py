import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
shapes = top.shapes(layout.layer(19, 0))
shape = next(iter(shapes.each()), None)
if shape is None:
    raise SystemExit(f"move_m1: {args.top} holds no M1 shape of its own")

# One M1 shape of the top cell moves 0.1 um east
before = shape.dbbox()
shape.transform(db.DTrans(db.DVector(0.1, 0.0)))
print(f"move_m1: M1 shape {before} moved to {shape.dbbox()}")
layout.write(args.out)
