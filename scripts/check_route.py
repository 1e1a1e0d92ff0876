#!/usr/bin/env python3
# ===========================================================================
# check_route.py : routed stage report against the pending list
# ===========================================================================

import argparse
import re
import sys


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_report(path):
    with open(path) as handle:
        text = handle.read()

    if not text.startswith("Detailed route"):
        raise ValueError(f"{path} is not a detailed-route report")

    figures = {}
    for corner in ("slow", "fast"):
        match = re.search(
            rf"^design\s+{corner}\s+setup\s+(-?[\d.]+)\s+hold\s+(-?[\d.]+)", text, re.M)
        if not match:
            raise ValueError(f"{path} has no design line for the {corner} corner")
        figures[f"setup_{corner}"] = float(match.group(1))
        figures[f"hold_{corner}"] = float(match.group(2))

    for name in ("global overflow", "router violations", "antenna violations"):
        match = re.search(rf"^{name}\s+(\d+)\s*$", text, re.M)
        if not match:
            raise ValueError(f"{path} has no line '{name}'")
        figures[name.replace(" ", "_")] = int(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        figures = read_report(args.report)
        pending = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print(f"check_route: FAIL, {error}")
        return 1

    # Slack is listed as route_setup or route_hold, overflow as route_overflow;
    # faults of the router are never listed
    misses = []
    if figures["global_overflow"] and "route_overflow" not in pending:
        misses.append(f"{figures['global_overflow']} overflowed gcell edges at global route")
    for corner in ("slow", "fast"):
        if figures[f"setup_{corner}"] < 0 and "route_setup" not in pending:
            misses.append(f"setup slack {figures[f'setup_{corner}']} ns at the {corner} corner")
        if figures[f"hold_{corner}"] < 0 and "route_hold" not in pending:
            misses.append(f"hold slack {figures[f'hold_{corner}']} ns at the {corner} corner")
    if figures["router_violations"]:
        misses.append(f"{figures['router_violations']} router violations")
    if figures["antenna_violations"]:
        misses.append(f"{figures['antenna_violations']} antenna violations")

    for line in misses:
        print(f"check_route: {line}")
    summary = ", ".join(f"{key} {value}" for key, value in figures.items())
    print(f"check_route: {'FAIL' if misses else 'PASS'} ({summary})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
