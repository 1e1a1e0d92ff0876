#!/usr/bin/env python3
# ===========================================================================
# scale_spef.py : a SPEF with every capacitance scaled by one factor
# ===========================================================================
"""Writes a copy of a SPEF file in which each net's total capacitance and
every entry of its *CAP section, ground and coupling alike, is multiplied by
one factor. Resistances stay as they are.

The kit's extraction rules are nominal only, and the sign-off reads its slow
corner with the capacitance of those rules times 1.12 and its fast corner
times 0.88. The layout's repair steps time a copy scaled so, which then gives
the slack that sign-off will find.

    scale_spef.py --factor 1.12 IN.spef OUT.spef

A line inside a *CAP section that is not an index, one or two nodes and a
value, or a *D_NET line without a total, stops the script with an error.
"""

import argparse
import sys


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if not 0.5 <= args.factor <= 2.0:
        sys.exit(f"scale_spef: factor {args.factor} is outside 0.5 to 2.0")

    nets = 0
    caps = 0
    in_cap = False
    with open(args.source) as source, open(args.target, "w") as target:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if stripped.startswith("*D_NET"):
                fields = stripped.split()
                if len(fields) != 3:
                    sys.exit(f"scale_spef: line {number}: unparsed *D_NET line: {stripped}")
                target.write(f"*D_NET {fields[1]} {scale(fields[2], args.factor)}\n")
                nets += 1
                continue
            if stripped.startswith("*"):
                in_cap = stripped.startswith("*CAP")
                target.write(line)
                continue
            if in_cap and stripped:
                fields = stripped.split()
                if len(fields) not in (3, 4) or not fields[0].isdigit():
                    sys.exit(f"scale_spef: line {number}: unparsed capacitance line: {stripped}")
                fields[-1] = scale(fields[-1], args.factor)
                target.write(" ".join(fields) + "\n")
                caps += 1
                continue
            target.write(line)

    if nets == 0:
        sys.exit(f"scale_spef: {args.source} holds no *D_NET")
    print(f"scale_spef: {nets} nets, {caps} capacitances scaled by {args.factor} into {args.target}")


if __name__ == "__main__":
    main()
