#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : floorplan and scan targets of a DEF
# ===========================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

ASPECT = 1.5
UTILIZATION = 62.0
KEEPOUT = 300.0
CHAINS = 16
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
MACRO_ORIENTATIONS = {"N", "FS"}

SIDES = [
    (r"in_", "west"),
    (r"out_", "east"),
    (r"ahb_|irq$|hclk$|hresetn$|clk$|rst_n$", "north"),
    (r"scan_|test_mode$", "south"),
]

FIRST_STAGE = re.compile(r"_(sync|reset|seen)\.stage1($|[^A-Za-z0-9_])")

failures = []


def fail(message):
    failures.append(message)


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                macro = words[0]
            elif words[0] == "MACRO" and macro != "PROPERTYDEFINITIONS" or words[0] == "SITE" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, directions


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "obstructions": [], "special": [], "wire_layers": set()}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["units"], design["die"] = units, die

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, nx, ny, sx, sy = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, nx * sx / units, ny))

    section = lambda name: re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)

    for entry in section("COMPONENTS").group(1).split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        x, y, orient = (int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3)) \
            if placed else (None, None, None)
        design["components"][unescape(match.group(1))] = (match.group(2), x, y, orient)

    for entry in section("PINS").group(1).split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(match.group(1))] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "at": (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None,
        }

    blockages = section("BLOCKAGES")
    for entry in (blockages.group(1).split(";") if blockages else []):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = tuple(int(v) / units for v in rect.groups())
        layer = re.search(r"- LAYER (\S+)", entry)
        if layer:
            design["obstructions"].append((layer.group(1), box))
        elif "PLACEMENT" in entry and "SOFT" not in entry:
            design["blockages"].append(box)

    special = section("SPECIALNETS")
    for entry in (special.group(1).split(";") if special else []):
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            layer, width = segment.split()[:2]
            points = [(int(x), int(y) if y != "*" else None)
                      for x, y in re.findall(r"\( (-?\d+) (-?\d+|\*) \)", segment)]
            points = [(x, points[0][1] if y is None else y) for x, y in points]
            if not points:
                continue
            # Special wires end flush with their points and spread across
            half = int(width) / 2
            xs, ys = [x for x, y in points], [y for x, y in points]
            wide_x = half if max(xs) == min(xs) else 0
            wide_y = half if max(ys) == min(ys) else 0
            design["special"].append((layer, ((min(xs) - wide_x) / units, (min(ys) - wide_y) / units,
                                              (max(xs) + wide_x) / units, (max(ys) + wide_y) / units)))

    for entry in section("NETS").group(1).split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        design["nets"][unescape(match.group(1))] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
    return design


def overlaps(a, b, tolerance=1e-6):
    # Shapes that only abut do not overlap, whatever the rounding of um
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and \
        a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def covers(a, b):
    return a[0] <= b[0] and a[1] <= b[1] and a[2] >= b[2] and a[3] >= b[3]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_settings(settings):
    expected = {"die_aspect": ASPECT, "start_utilization": UTILIZATION / 100,
                "keepout_size": KEEPOUT, "scan_chains": CHAINS}
    for name, value in expected.items():
        if name not in settings or abs(float(settings[name]) - value) > 1e-9:
            fail(f"settings: {name} is {settings.get(name)}, not {value}")
    layers = f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}"
    if settings.get("signal_layers") != layers:
        fail(f"settings: signal_layers is {settings.get('signal_layers')}, not {layers}")


def check_outline(design, sizes, start):
    lx, ly, ux, uy = design["die"]
    aspect = (ux - lx) / (uy - ly)
    print(f"die {ux - lx:.2f} x {uy - ly:.2f} um, aspect {aspect:.4f}")
    if abs(aspect - ASPECT) > 0.01 * ASPECT:
        fail(f"outline: die aspect {aspect:.4f} is not {ASPECT} within 1%")
    if not start:
        return
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + sizes["CoreSite"][1])
    keepout = (ux - KEEPOUT, ly, ux, ly + KEEPOUT)
    inside = max(0.0, min(core[2], keepout[2]) - max(core[0], keepout[0])) * \
        max(0.0, min(core[3], keepout[3]) - max(core[1], keepout[1]))
    free = (core[2] - core[0]) * (core[3] - core[1]) - inside
    missing = {c[0] for c in design["components"].values() if c[0] not in sizes}
    if missing:
        fail(f"utilization: no LEF size for {sorted(missing)[:5]}")
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values() if c[0] in sizes)
    utilization = 100 * area / free
    print(f"utilization {utilization:.2f} % of the core less the keep-out")
    if abs(utilization - UTILIZATION) > 1.0:
        fail(f"utilization: {utilization:.2f} % is not {UTILIZATION} % within 1 point")


def check_keepout(design, sizes):
    lx, ly, ux, uy = design["die"]
    keepout = (ux - KEEPOUT, ly, ux, ly + KEEPOUT)
    for name, (master, x, y, orient) in design["components"].items():
        if x is None:
            continue
        width, height = sizes.get(master, (0.01, 0.01))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((x, y, x + width, y + height), keepout):
            fail(f"keep-out: cell {name} lies in it")
    for name, pin in design["pins"].items():
        if pin["at"] and overlaps((*pin["at"], pin["at"][0] + 0.01, pin["at"][1] + 0.01), keepout):
            fail(f"keep-out: pin {name} lies in it")
    for layer, box in design["special"]:
        if overlaps(box, keepout):
            fail(f"keep-out: a {layer} strap lies in it at {box}")
            break
    if not any(covers(box, keepout) for box in design["blockages"]):
        fail("keep-out: no placement blockage covers it")
    blocked = {layer for layer, box in design["obstructions"] if covers(box, keepout)}
    for layer in SIGNAL_LAYERS + ["Metal1", "TopMetal1", "TopMetal2"]:
        if layer not in blocked:
            fail(f"keep-out: no routing blockage on {layer}")


def check_pins(design, macro_width):
    lx, ly, ux, uy = design["die"]
    macros = [x for master, x, y, orient in design["components"].values() if master == MACRO]
    macro_east = max(macros) + macro_width if macros else lx
    order = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] == "TopMetal2":
                fail(f"layers: supply pin {name} is on TopMetal2")
            continue
        if pin["at"] is None:
            fail(f"pins: {name} is not placed")
            continue
        x, y = pin["at"]
        edge = min((x - lx, "west"), (ux - x, "east"), (y - ly, "south"), (uy - y, "north"))[1]
        wanted = next((side for pattern, side in SIDES if re.match(pattern, name)), None)
        if wanted and edge != wanted:
            fail(f"pins: {name} is on the {edge} edge, not the {wanted} edge")
        if pin["layer"] not in SIGNAL_LAYERS:
            fail(f"layers: pin {name} is on {pin['layer']}")
        if name.startswith("out_") and y < ly + KEEPOUT:
            fail(f"pins: {name} is not above the keep-out")
        if wanted == "south" and not macro_east <= x <= ux - KEEPOUT:
            fail(f"pins: {name} is not between the macros and the keep-out")
        bus = re.match(r"(in_data|out_data)\[(\d+)\]$", name)
        if bus:
            order[bus.group(1)].append((int(bus.group(2)), y))
    for bus, bits in order.items():
        ys = [y for bit, y in sorted(bits)]
        if ys != sorted(ys):
            fail(f"pins: {bus} does not run from lane 0 in the south to lane 3 in the north")


def check_macros(design):
    macros = [(name, orient) for name, (master, x, y, orient) in design["components"].items() if master == MACRO]
    if len(macros) != 12:
        fail(f"macros: {len(macros)} instances of {MACRO}, not 12")
    for name, orient in macros:
        if orient not in MACRO_ORIENTATIONS:
            fail(f"macros: {name} has orientation {orient}, not R0 or MX")


def check_layers(design):
    for layer in design["wire_layers"] - set(SIGNAL_LAYERS) - {"Metal1"}:
        fail(f"layers: signal wires on {layer}")
    if any(layer == "TopMetal2" for layer, box in design["special"]):
        fail("layers: supply wires on TopMetal2")


def check_chains(design, directions):
    masters = {name: c[0] for name, c in design["components"].items()}
    pin_net, driver = {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = (inst, pin)
            elif directions.get(masters.get(inst, ""), {}).get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    def through(net, seen=None):
        # Loads reached from a net through buffers and inverters
        seen = seen or set()
        reached = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                reached.append((inst, pin))
            elif re.match(r"sg13g2_(buf|inv)_", masters.get(inst, "")) and pin == "A":
                out = pin_net.get((inst, "X" if "buf" in masters[inst] else "Y"))
                if out and out not in seen:
                    seen.add(out)
                    reached += through(out, seen)
            else:
                reached.append((inst, pin))
        return reached

    def clock_of(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 50:
            return None
        inst, pin = source
        if inst == "PIN":
            return pin
        master = masters.get(inst, "")
        if "slgcp" in master:
            return clock_of(pin_net.get((inst, "CLK")), depth + 1)
        if re.match(r"sg13g2_(buf|inv)_", master):
            return clock_of(pin_net.get((inst, "A")), depth + 1)
        return None

    flops = {name for name, master in masters.items() if master.startswith("sg13g2_sdf")}
    stitched = set()
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while net is not None:
            loads = [(i, p) for i, p in through(net) if p == "SCD" or (i == "PIN" and p == f"scan_out[{chain}]")]
            if len(loads) != 1:
                fail(f"chains: chain {chain} forks or breaks after {len(members)} flops")
                break
            inst, pin = loads[0]
            if inst == "PIN":
                break
            if inst in stitched or len(members) > len(flops):
                fail(f"chains: chain {chain} loops at {inst}")
                break
            members.append(inst)
            stitched.add(inst)
            net = pin_net.get((inst, "Q"))
        clocks = {clock_of(pin_net.get((inst, "CLK"))) for inst in members}
        wanted = "hclk" if chain == CHAINS - 1 else "clk"
        print(f"chain {chain:2d}: {len(members):5d} flops on {sorted(c or '?' for c in clocks)}")
        if not members:
            fail(f"chains: chain {chain} is empty")
        elif clocks != {wanted}:
            fail(f"chains: chain {chain} holds flops on {sorted(c or '?' for c in clocks)}, not only {wanted}")
        elif FIRST_STAGE.search(members[-1]):
            fail(f"chains: chain {chain} ends on the synchronizer first stage {members[-1]}")
    if stitched != flops:
        fail(f"chains: {len(flops - stitched)} of {len(flops)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="flow settings to hold to the targets")
    parser.add_argument("--start", action="store_true", help="judge the starting utilization")
    parser.add_argument("--chains", action="store_true", help="trace the scan chains")
    args = parser.parse_args()

    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sizes, directions = read_lef([os.path.join(lef, "sg13g2_stdcell.lef"), os.path.join(lef, f"{MACRO}.lef")])
    design = read_def(args.def_file)

    if args.settings:
        check_settings(read_settings(args.settings))
    check_outline(design, sizes, args.start)
    check_keepout(design, sizes)
    check_pins(design, sizes[MACRO][0])
    check_macros(design)
    check_layers(design)
    if args.chains:
        check_chains(design, directions)

    for message in failures:
        print(f"FAIL {message}")
    print(f"{'FAIL' if failures else 'PASS'} floorplan check of {args.def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
