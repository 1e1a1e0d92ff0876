#!/usr/bin/env python3
# ===========================================================================
# fill_picture.py : picture of one layer's wires and metal fill in a window
# ===========================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

FILL_DATATYPE = 22
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="xpic")
    parser.add_argument("--layer", default="Metal2", choices=sorted(LAYERS))
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        default=[1800.0, 1000.0, 1860.0, 1040.0], help="um")
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill_picture: {args.gds} holds no cell {args.top}")
    view.cellview(index).cell = top
    number = LAYERS[args.layer]
    found = {(layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes()}
    if (number, 0) not in found or (number, FILL_DATATYPE) not in found:
        sys.exit(f"fill_picture: {args.gds} lacks {args.layer} wires or fill")

    # Wires and pins of the layer in blue, its fill in orange, nothing else
    view.clear_layers()
    for datatype, colour, name in ((0, 0x3060d0, "wires"), (2, 0x3060d0, "pins"),
                                   (FILL_DATATYPE, 0xe08020, "fill")):
        node = lay.LayerProperties()
        node.source = f"{number}/{datatype}@{index + 1}"
        node.name = f"{args.layer} {name}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    x0, y0, x1, y1 = args.window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print(f"fill_picture: {args.layer} in ({x0}, {y0}) to ({x1}, {y1}) um written to {args.out}")


if __name__ == "__main__":
    main()
