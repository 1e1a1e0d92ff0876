#!/usr/bin/env python3
# ===========================================================================
# fill_boxes.py : the metal fill of the filled GDS as a list of boxes
# ===========================================================================
#
# Writes one line for each metal fill shape of the block's top cell,
# "LAYER X1 Y1 X2 Y2" in database units, for the fill timing run, which
# adds the boxes to a copy of the final database so that the extraction
# sees them. Fails on a shape that is not a box, on a layer with no fill,
# and on a GDS whose unit is not the database's.

import argparse
import sys

import klayout.db as db

FILL_DATATYPE = 22
METAL_LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                ("Metal5", 67), ("TopMetal1", 126)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--dbu", type=float, default=0.001, help="database unit in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if abs(layout.dbu - args.dbu) > 1e-9:
        sys.exit(f"fill_boxes: {args.gds} has a unit of {layout.dbu} um, the database {args.dbu} um")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill_boxes: no cell {args.top} in {args.gds}")

    counts = {}
    with open(args.out, "w") as out:
        for name, number in METAL_LAYERS:
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is None:
                sys.exit(f"fill_boxes: {args.gds} has no {name} fill layer ({number}/{FILL_DATATYPE})")
            count = 0
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    sys.exit(f"fill_boxes: a {name} fill shape is not a box: {shape}")
                box = shape.box
                out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
            if count == 0:
                sys.exit(f"fill_boxes: {args.gds} has no {name} fill")
            counts[name] = count

    for name, count in counts.items():
        print(f"fill_boxes: {name:10s} {count:8d} boxes")
    print(f"fill_boxes: wrote {sum(counts.values())} boxes to {args.out}")


if __name__ == "__main__":
    main()
