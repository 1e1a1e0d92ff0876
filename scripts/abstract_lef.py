#!/usr/bin/env python3
# ===========================================================================
# abstract_lef.py : block abstract with the keep-out left open
# ===========================================================================

import argparse
import re
import sys


def read_keepout(def_path):
    """Die outline and the one rectangle that blocks every routing layer"""
    die = None
    units = None
    rectangles = {}
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif inside and line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = re.match(r"\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    rectangles[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    if die is None or units is None:
        sys.exit(f"abstract_lef: {def_path} has no DIEAREA or UNITS")
    if len(set(rectangles.values())) != 1:
        sys.exit(f"abstract_lef: {def_path} has {len(set(rectangles.values()))} routing blockages, not one keep-out")
    keepout = next(iter(rectangles.values()))
    return [value / units for value in die], [value / units for value in keepout], sorted(rectangles)


def subtract(outer, hole):
    """Rectangles that cover outer less hole"""
    x0, y0, x1, y1 = outer
    hx0, hy0, hx1, hy1 = hole
    pieces = [
        (x0, y0, hx0, y1),
        (hx1, y0, x1, y1),
        (max(x0, hx0), y0, min(x1, hx1), hy0),
        (max(x0, hx0), hy1, min(x1, hx1), y1),
    ]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, keepout, blocked_layers = read_keepout(args.def_file)
    missing = set(args.layers) - set(blocked_layers)
    if missing:
        sys.exit(f"abstract_lef: the keep-out does not block {', '.join(sorted(missing))}")

    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size or (float(size.group(1)), float(size.group(2))) != (die[2] - die[0], die[3] - die[1]):
        sys.exit(f"abstract_lef: the size of {args.lef} is not the die of {args.def_file}")
    # A mirror keeps each layer's direction, so the block may be placed in
    # MX, MY or R180, but not rotated
    text = re.sub(r"^\s*SYMMETRY [^;]*;\n", "", text, flags=re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    text = text[:size.end()] + "\n  SYMMETRY X Y ;" + text[size.end():]

    obstructions = re.compile(r"^  OBS\n.*?^  END\n", re.S | re.M)
    if len(obstructions.findall(text)) != 1:
        sys.exit(f"abstract_lef: {args.lef} has no single OBS section")

    lines = ["  OBS\n"]
    for layer in args.layers:
        lines.append(f"    LAYER {layer} ;\n")
        for piece in subtract(die, keepout):
            lines.append("     RECT  {:g} {:g} {:g} {:g} ;\n".format(*piece))
    lines.append("  END\n")
    text = obstructions.sub("".join(lines), text)

    with open(args.out, "w") as out:
        out.write(text)
    print(f"abstract_lef: wrote {args.out}, keep-out {keepout} open on every layer")


if __name__ == "__main__":
    main()
