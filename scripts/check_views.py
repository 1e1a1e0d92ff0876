#!/usr/bin/env python3
# ===========================================================================
# check_views.py : hand-off views held to each other and to flat timing
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict

# Crossing exceptions start at the resets, and the timing views leave
# exceptions with -to out, so their arcs are not comparable with flat timing
EXCEPTION_PORTS = {"rst_n", "hresetn"}
CLOCK_PORTS = {"clk", "hclk"}

# Load on every output in the constraints (set_load), in pF
OUTPUT_LOAD = 0.025

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


class ViewError(Exception):
    pass


# ---------------------------------------------------------------------------
# Ports of each view
# ---------------------------------------------------------------------------

def bus_name(bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def group_bits(bits, source):
    """{name: direction} of single bits to {name: (direction, width)}"""
    ports = {}
    indices = defaultdict(list)
    directions = defaultdict(set)
    for bit, direction in bits.items():
        name, index = bus_name(bit)
        directions[name].add(direction)
        if index is not None:
            indices[name].append(index)
    for name, found in directions.items():
        if len(found) != 1:
            raise ViewError(f"{source}: {name} has bits of several directions {sorted(found)}")
        width = 1
        if indices[name]:
            width = len(indices[name])
            if sorted(indices[name]) != list(range(width)):
                raise ViewError(f"{source}: {name} has bits {sorted(indices[name])}, not 0 to {width - 1}")
        ports[name] = (found.pop(), width)
    return ports


def read_spec(path):
    text = open(path).read()
    section = re.search(r"^1\. Ports\n=+\n(.*?)^2\. ", text, re.S | re.M)
    if not section:
        raise ViewError(f"{path}: no section 1, Ports")
    lanes = re.search(r"``LANES`` is (\d+)", section.group(1))
    if not lanes:
        raise ViewError(f"{path}: section 1 does not give LANES")
    ports = {}
    for line in section.group(1).splitlines():
        match = re.match(r"``(\w+)``\s+(in|out|inout)\s+(``[^`]+``|\d+)\s", line)
        if not match:
            continue
        width = match.group(3).strip("`")
        if not re.fullmatch(r"[\w*+ ]+", width):
            raise ViewError(f"{path}: width {width} of {match.group(1)} is not a product")
        width = eval(width, {"__builtins__": {}}, {"LANES": int(lanes.group(1))})
        ports[match.group(1)] = ({"in": "input", "out": "output"}.get(match.group(2), "inout"), width)
    if not ports:
        raise ViewError(f"{path}: no rows in the port table")
    return ports


def read_lef(path):
    bits = {}
    supplies = {}
    shapes = defaultdict(list)
    obstructions = []
    size = None
    pin = None
    layer = None
    use = direction = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, direction = words[1], "SIGNAL", None
        elif words[0] == "OBS":
            pin = "OBS"
        elif words[0] == "DIRECTION" and pin:
            direction = words[1].lower()
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            box = tuple(float(value) for value in words[1:5])
            if pin == "OBS":
                obstructions.append((layer, box))
            else:
                shapes[pin].append((layer, box))
        elif pin == "OBS" and words == ["END"]:
            pin = None
        elif pin and words[:2] == ["END", pin]:
            if direction is None:
                raise ViewError(f"{path}:{number}: pin {pin} has no direction")
            if use in ("POWER", "GROUND"):
                supplies[pin] = (use, {layer for layer, box in shapes[pin]})
            else:
                bits[pin] = direction
            pin = None
    if size is None:
        raise ViewError(f"{path}: no SIZE")
    layout = {"size": size, "shapes": shapes, "obstructions": obstructions, "signals": set(bits)}
    return group_bits(bits, path), supplies, layout


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_abstract(path, layout, keepout_size, faults):
    """Signal pins at an edge on the pin layers, and the keep-out open"""
    width, height = layout["size"]
    keepout = (width - keepout_size, 0.0, width, keepout_size)
    for pin in sorted(layout["signals"]):
        for layer, box in layout["shapes"][pin]:
            if box[1] <= 0.0 or box[3] >= height:
                expected = "Metal2"
            elif box[0] <= 0.0 or box[2] >= width:
                expected = "Metal3"
            else:
                faults.append(f"{path}: pin {pin} is not at an edge")
                continue
            if layer != expected:
                faults.append(f"{path}: pin {pin} is on {layer}, its edge takes {expected}")
            if overlaps(box, keepout):
                faults.append(f"{path}: pin {pin} lies in the keep-out")
    for layer, box in layout["obstructions"]:
        if overlaps(box, keepout):
            faults.append(f"{path}: an obstruction on {layer} covers the keep-out")
        if layer == "TopMetal2":
            faults.append(f"{path}: an obstruction on TopMetal2, which is left to the chip")
    if not layout["obstructions"]:
        faults.append(f"{path}: no obstructions")


def read_netlist(path, top):
    ports = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high else 1
                ports[name] = (direction, width)
            elif re.match(r"\s*(wire|assign|\w+\s+\w+\s*\()", line) and ports:
                break
            elif re.match(r"\s*endmodule", line):
                break
    if not ports:
        raise ViewError(f"{path}: no ports of module {top}")
    return ports


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def parse_liberty(path):
    """Groups as (name, arguments, items) and attributes as (name, value, None)"""
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1) or match.group(2):
            continue
        tokens.append(match.group(3) or match.group(4) or match.group(5))
    if text[position:].strip():
        raise ViewError(f"{path}: unparsed text at byte {position}")

    index = 0

    def group():
        nonlocal index
        items = []
        while index < len(tokens):
            name = tokens[index]
            index += 1
            if name == "}":
                return items
            if tokens[index] == ":":
                items.append((name, tokens[index + 1].strip('"'), None))
                index += 2
            elif tokens[index] == "(":
                arguments = []
                index += 1
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        arguments.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    items.append((name, arguments, group()))
                    continue
                items.append((name, arguments, None))
            else:
                raise ViewError(f"{path}: unexpected '{tokens[index]}' after '{name}'")
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        return items

    return group()


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and point > axis[segment + 1]:
        segment += 1
    low, high = axis[segment], axis[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (point - low) / (high - low)


def read_liberty(path):
    """Pin directions and the port arcs at zero slew and the constraints' load"""
    library = parse_liberty(path)
    if not library or library[0][0] != "library":
        raise ViewError(f"{path}: no library group")
    templates = {}
    cells = []
    for name, arguments, items in library[0][2]:
        if name == "lu_table_template":
            templates[arguments[0]] = {key: (numbers(value[0]) if key.startswith("index") else value)
                                       for key, value, _ in items}
        elif name == "cell":
            cells.append(items)
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, not one")

    def pins(items):
        for name, arguments, body in items:
            if name == "pin":
                yield arguments[0], body
            elif name == "bus":
                yield from pins(body)

    bits = {}
    arcs = {}
    for pin, body in pins(cells[0]):
        attributes = {key: value for key, value, inner in body if inner is None}
        if "direction" not in attributes:
            raise ViewError(f"{path}: pin {pin} has no direction")
        bits[pin] = attributes["direction"]
        capacitance = float(attributes.get("capacitance", 0.0))
        for name, _, timing in body:
            if name != "timing":
                continue
            fields = {key: value for key, value, inner in timing if inner is None}
            kind = fields.get("timing_type")
            if kind in CHECKS:
                check = CHECKS[kind]
            elif kind == "rising_edge":
                check = "early" if "sdf_cond" in fields else "late"
            else:
                continue
            for table, arguments, items in timing:
                if table not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                edge = "rise" if "rise" in table else "fall"
                template = dict(templates.get(arguments[0], {}))
                template.update({key: numbers(value[0]) for key, value, _ in items if key.startswith("index")})
                rows = [numbers(row) for key, value, _ in items if key == "values" for row in value]
                if check in ("setup", "hold"):
                    # First entry: ideal edges at the data and clock ports
                    if template.get("index_1", [0.0])[0] != 0.0 or template.get("index_2", [0.0])[0] != 0.0:
                        raise ViewError(f"{path}: {pin} {kind} table does not start at zero slew")
                    value = rows[0][0]
                else:
                    # The net load counts the view's own pin capacitance
                    load = capacitance + OUTPUT_LOAD
                    if template.get("variable_1") == "total_output_net_capacitance":
                        value = interpolate(template["index_1"], rows[0], load)
                    elif template.get("variable_2") == "total_output_net_capacitance" and template["index_1"][0] == 0.0:
                        value = interpolate(template["index_2"], rows[0], load)
                    else:
                        raise ViewError(f"{path}: {pin} {kind} table has no load axis from zero slew")
                arcs.setdefault((pin, check, edge), {})[fields.get("related_pin")] = value
    return group_bits(bits, path), arcs


# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

def read_flat(path):
    times = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 5 or words[2] not in ("setup", "hold", "late", "early") or words[3] not in ("rise", "fall"):
            raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
        times[(words[0], words[2], words[3])] = (words[1], float(words[4]))
    if not times:
        raise ViewError(f"{path}: no flat timing")
    return times


def expected_arcs(ports):
    """Every bit's arcs, outside the clocks and the exception ports"""
    for name, (direction, width) in sorted(ports.items()):
        if name in EXCEPTION_PORTS | CLOCK_PORTS:
            continue
        bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
        checks = ("setup", "hold") if direction == "input" else ("late", "early")
        for bit in bits:
            for check in checks:
                for edge in ("rise", "fall"):
                    yield bit, check, edge


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def compare_ports(reference, views, faults):
    for source, ports in views.items():
        for name, (direction, width) in sorted(reference.items()):
            if name not in ports:
                faults.append(f"{source}: no port {name}")
            elif ports[name] != (direction, width):
                faults.append(f"{source}: {name} is {ports[name][0]} of width {ports[name][1]}, "
                              f"the port table gives {direction} of width {width}")
        for name in sorted(set(ports) - set(reference)):
            faults.append(f"{source}: port {name} is not in the port table")


def compare_timing(corner, ports, arcs, flat, tolerance_ps, tolerance_pct, faults, out):
    worst = {}
    for bit, check, edge in expected_arcs(ports):
        group = bus_name(bit)[0]
        key = (bit, check, edge)
        row = worst.setdefault((group, check), [0, 0, 0.0, "-", 0.0, 0.0])
        if key not in arcs and key not in flat:
            # Unread inputs and those under case analysis
            row[1] += 1
            continue
        if key not in arcs:
            faults.append(f"{corner}: the view has no {check} arc ({edge}) at {bit}")
            continue
        if key not in flat:
            faults.append(f"{corner}: flat timing has no {check} path ({edge}) at {bit}")
            continue
        flat_clock, flat_time = flat[key]
        if set(arcs[key]) != {flat_clock}:
            faults.append(f"{corner}: {bit} {check} is related to {', '.join(sorted(arcs[key]))} in the view, "
                          f"{flat_clock} in the constraints")
            continue
        view_time = arcs[key][flat_clock]
        difference = view_time - flat_time
        limit = max(tolerance_ps / 1000.0, tolerance_pct / 100.0 * abs(flat_time))
        if abs(difference) > limit:
            faults.append(f"{corner}: {bit} {check} ({edge}) view {view_time:.3f} ns, flat {flat_time:.3f} ns, "
                          f"off by {difference * 1000:+.0f} ps (limit {limit * 1000:.0f} ps)")
        row[0] += 1
        if row[3] == "-" or abs(difference) > abs(row[2]):
            row[2:] = [difference, bit, view_time, flat_time]

    out.write(f"\n{corner} corner\n\n")
    out.write(f"{'port':<16} {'check':<6} {'arcs':>5} {'untimed':>7} {'worst':>9}  {'at':<16} {'view':>8} {'flat':>8}\n")
    for (group, check), (count, unread, difference, bit, view_time, flat_time) in sorted(worst.items()):
        if not count:
            out.write(f"{group:<16} {check:<6} {count:>5} {unread:>7} {'-':>9}  {'-':<16} {'-':>8} {'-':>8}\n")
            continue
        out.write(f"{group:<16} {check:<6} {count:>5} {unread:>7} {difference * 1000:>+6.1f} ps  {bit:<16} "
                  f"{view_time:>8.3f} {flat_time:>8.3f}\n")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="xpic")
    parser.add_argument("--spec", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--flat", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--keepout", type=float, required=True, help="side of the south-east keep-out, um")
    parser.add_argument("--tolerance-ps", type=float, default=20.0)
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    try:
        reference = read_spec(args.spec)
        lef_ports, supplies, layout = read_lef(args.lef)
        check_abstract(args.lef, layout, args.keepout, faults)
        views = {args.lef: lef_ports, args.netlist: read_netlist(args.netlist, args.top)}

        power_ports = read_netlist(args.power_netlist, args.top)
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            if supply not in supplies or supplies[supply][0] != use or supplies[supply][1] != {"TopMetal1"}:
                faults.append(f"{args.lef}: no {use} pin {supply} on TopMetal1 alone")
            if power_ports.pop(supply, None) != ("inout", 1):
                faults.append(f"{args.power_netlist}: no inout port {supply}")
        views[args.power_netlist] = power_ports

        libraries = dict(item.split("=", 1) for item in args.liberty)
        flats = dict(item.split("=", 1) for item in args.flat)
        if set(libraries) != set(flats):
            raise ViewError(f"corners of the views {sorted(libraries)} and of flat timing {sorted(flats)} differ")
        timing = {}
        for corner, path in sorted(libraries.items()):
            views[path], arcs = read_liberty(path)
            timing[corner] = (arcs, read_flat(flats[corner]))
    except (OSError, ViewError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"check_views: {error}")

    compare_ports(reference, views, faults)

    with open(args.report, "w") as out:
        out.write("Hand-off views against the port table and flat timing\n\n")
        out.write(f"{len(reference)} ports in the port table, {len(views)} views compared\n")
        out.write(f"tolerance: {args.tolerance_ps:.0f} ps or {args.tolerance_pct:g}% of the flat time, "
                  "whichever is larger\n")
        out.write(f"not compared: {', '.join(sorted(EXCEPTION_PORTS))} (crossing exceptions), "
                  f"{', '.join(sorted(CLOCK_PORTS))}\n")
        out.write("untimed: bits that neither the view nor flat timing times (unread or held by case analysis)\n")
        for corner, (arcs, flat) in sorted(timing.items()):
            compare_timing(corner, reference, arcs, flat, args.tolerance_ps, args.tolerance_pct, faults, out)
        out.write(f"\n{len(faults)} faults\n")
        for fault in faults:
            out.write(f"  {fault}\n")

    for fault in faults[:40]:
        print(f"check_views: {fault}")
    if len(faults) > 40:
        print(f"check_views: and {len(faults) - 40} more, see {args.report}")
    if faults:
        sys.exit(1)
    print(f"check_views: every view agrees, see {args.report}")


if __name__ == "__main__":
    main()
