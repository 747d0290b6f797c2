#!/usr/bin/env python3
import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a GDS again with one shape of the top cell moved.")
parser.add_argument("gds")
parser.add_argument("--out", required=True)
parser.add_argument("--move", type=int, required=True, help="database units north; 0 writes the GDS unchanged")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
moved = None
if args.move:
    for index in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_path() or shape.is_polygon():
                moved = (layout.get_info(index), str(shape))
                shape.transform(db.Trans(0, args.move))
                break
        if moved:
            break
    if moved is None:
        raise SystemExit(f"no shape to move in {top.name}")
layout.write(args.out)
print(f"wrote {args.out}" + (f", {moved[1]} on {moved[0]} moved {args.move} database units north" if moved else ""))
