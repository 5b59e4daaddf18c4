#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--layer", default="1/0", help="base layer and datatype, 1/0 (Activ) unless given")
parser.add_argument("--size", type=float, default=2.0, help="side of the added square in um")
parser.add_argument("gds")
parser.add_argument("output")
args = parser.parse_args()

layer, datatype = (int(part) for part in args.layer.split("/"))
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
die = top.bbox()
index = layout.layer(layer, datatype)
side = int(round(args.size / layout.dbu))

# The square goes where the layer has nothing yet, so that it cannot hide under a shape already drawn.
# Spots are tried on a 100 um grid outwards from the centre of the die.
step = int(round(100.0 / layout.dbu))
centre = die.center()
spots = sorted(((x, y) for x in range(die.left + step, die.right - step, step)
                for y in range(die.bottom + step, die.top - step, step)),
               key=lambda spot: (spot[0] - centre.x) ** 2 + (spot[1] - centre.y) ** 2)
for x, y in spots:
    box = db.Box(x, y, x + side, y + side)
    if top.begin_shapes_rec_touching(index, box.enlarged(side, side)).at_end():
        break
else:
    sys.exit(f"no free spot for a square on {layer}/{datatype} in {args.gds}")
top.shapes(index).insert(box)

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.output, options)
print(f"{args.output}: a {args.size:g} um square added on {layer}/{datatype} at "
      f"({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um in {top.name}")
