#!/usr/bin/env python3
import argparse
import glob
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_compare  # noqa: E402

# WINDOWS
# Sign-off runs the deck on clips of the die. Each clip's extent is taken from its shapes on one
# routing layer, since a few long shapes reach past it on the others.
parser = argparse.ArgumentParser()
parser.add_argument("--eco", required=True, help="the ECO's final DEF")
parser.add_argument("--compare", required=True, help="the DEF comparison's table of changed nets")
parser.add_argument("--drc", required=True, help="sign-off's drc folder")
parser.add_argument("--layer", default="25/0", help="GDS layer/datatype that gives a window's extent")
parser.add_argument("--step", type=int, default=500, help="sample step along a wire, in DEF units")
args = parser.parse_args()

layer, datatype = (int(value) for value in args.layer.split("/"))
boxes = []
files = sorted(glob.glob(os.path.join(args.drc, "window*.gds")))
if not files:
    raise SystemExit(f"eco drc cover: no window in {args.drc}")
for path in files:
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    box = layout.top_cell().dbbox_per_layer(index)
    if not box.empty():
        boxes.append(box)

# EDITED WIRING
# Points every step along each changed net's wires, and at each of its vias.
with open(args.compare) as handle:
    names = [line.split("\t")[0] for line in handle][1:]
nets = eco_compare.read_nets(args.eco)
points = []
for name in names:
    if name not in nets:
        continue
    runs, vias, _ = eco_compare.geometry(nets[name][1])
    for (_, direction, fixed), spans in runs.items():
        for low, high in spans:
            for value in list(range(low, high, args.step)) + [high]:
                points.append((fixed, value) if direction == "v" else (value, fixed))
    points.extend((x, y) for _, x, y in vias)
if not points:
    raise SystemExit("eco drc cover: no edited wiring")

inside = [point for point in points
          if any(box.left <= point[0] / 1000 <= box.right and box.bottom <= point[1] / 1000 <= box.top for box in boxes)]
held = [box for box in boxes
        if any(box.left <= x / 1000 <= box.right and box.bottom <= y / 1000 <= box.top for x, y in points)]
print(f"eco drc cover: {len(files)} windows, {len(boxes)} with shapes on {args.layer}, {len(held)} hold edited "
      f"wiring; {len(inside)} of {len(points)} points of the edited wiring lie in a window")
