#!/usr/bin/env python3
# ===========================================================================
# fill_gds.py : Activ and metal fill of the merged GDS, in tiles
# ===========================================================================

import argparse
import json
import os
import sys
import time
from multiprocessing import Pool

import klayout.db as db

FILL_DATATYPE = 22
NO_METAL_FILL = (160, 0)
OUTLINE = (189, 4)
TOP_METAL2 = 134
TILE = 200.0
GRID = 0.005

# Spacing to drawn metal and between fill shapes, then the passes as
# (width, height, x pitch, y pitch) in um, largest first. Each pass fills what
# the earlier ones left, so that the narrow channels between routed wires take
# boxes as long as the channel allows (5 um at most, the kit's largest fill
# width). A layer whose wires run upright takes upright boxes first.
def metal_passes(upright):
    sizes = [(5.0, 5.0), (4.0, 5.0), (3.0, 5.0), (2.5, 5.0), (2.0, 5.0), (1.5, 5.0), (1.2, 5.0), (1.0, 5.0),
             (5.0, 3.0), (5.0, 2.0), (5.0, 1.5), (5.0, 1.0), (1.0, 4.0), (1.0, 3.0), (2.0, 2.0), (1.0, 2.0),
             (3.0, 1.0), (2.0, 1.0), (1.0, 1.5), (1.0, 1.0)]
    if not upright:
        sizes = [(height, width) for width, height in sizes]
    return [(width, height, round(width + 0.43, 3), round(height + 0.43, 3)) for width, height in sizes]


ACROSS_PASSES = metal_passes(False)
UPRIGHT_PASSES = metal_passes(True)
TOP_PASSES = [(6.0, 6.0, 10.0, 10.0), (5.0, 10.0, 8.2, 13.2), (10.0, 5.0, 13.2, 8.2), (5.0, 5.0, 8.2, 8.2)]
ACTIV_PASSES = [(width, width, round(width + 1.01, 3), round(width + 1.01, 3))
                for width in (5.0, 4.0, 3.0, 2.0, 1.5, 1.0)]

# Activ fill keeps 1.12 um from every cell's and macro's outline, so it
# lies over no cell and clears their Activ, GatPoly, Cont and NWell by the
# kit's distances with room for the grid snap. Its "to metal" is that
# distance to the instances.
#
# With --keep-clear, each metal layer also keeps "clear" from the listed
# wires on itself and "under" from their footprint on the metal layers
# below and above, as far as its density rules can spare the fill. Metal2
# and Metal3 read 35.9% and 37.4% with the kit's distances alone, against
# a 35% minimum, so Metal2 keeps only the kit's distance and Metal3 a
# little more (record 43).
#           name         number  to metal  between  passes          clear  under
LAYERS = [
    ("Activ",     1,     1.12,     1.01,    ACTIV_PASSES,    0.0,   0.0),
    ("Metal1",    8,     0.43,     0.43,    ACROSS_PASSES,   1.0,   0.3),
    ("Metal2",    10,    0.43,     0.43,    UPRIGHT_PASSES,  0.43,  0.0),
    ("Metal3",    30,    0.43,     0.43,    ACROSS_PASSES,   0.6,   0.0),
    ("Metal4",    50,    0.43,     0.43,    UPRIGHT_PASSES,  1.5,   0.5),
    ("Metal5",    67,    0.43,     0.43,    ACROSS_PASSES,   1.5,   0.5),
    ("TopMetal1", 126,   3.20,     3.20,    TOP_PASSES,      3.2,   1.0),
]

# The kit's JSON holds other values under MFil_a1 and MFil_b than its decks
# and fill macro use (1.0 um width, 0.42 um space), so these two are taken
# from the rule tables of the kit's DRC documentation.
METAL_FILL_MIN_WIDTH = 1.0
METAL_FILL_SPACE = 0.42

layout = None
top = None
windows = []
outline = None
keepout = None
clear = {}


# ---------------------------------------------------------------------------
# Kit rules
# ---------------------------------------------------------------------------

def kit_rules():
    tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    default = os.path.join(tech, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
    process = os.path.join(tech, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
    rules = {}
    for path in (default, process):
        if not os.path.isfile(path):
            sys.exit(f"fill_gds: missing {path}")
        rules.update(json.load(open(path))["drc_rules"])
    return rules


def layer_rules(name, rules):
    if name == "Activ":
        to_cells = max(rules["AFil_c"], rules["AFil_c1"], rules["AFil_d"], rules["AFil_e"])
        return {
            "to_metal": to_cells, "between": rules["AFil_b"],
            "min_width": rules["AFil_a1"], "max_width": rules["AFil_a"],
            "global": (rules["AFil_g"], rules["AFil_g1"]), "window": (rules["AFil_g2"], rules["AFil_g3"]),
        }
    if name == "TopMetal1":
        return {
            "to_metal": rules["TM1Fil_c"], "between": rules["TM1Fil_b"],
            "min_width": rules["TM1Fil_a"], "max_width": rules["TM1Fil_a1"],
            "global": (rules["TM1_c"], rules["TM1_d"]), "window": None,
        }
    density = (rules["M1_j"], rules["M1_k"]) if name == "Metal1" else (rules["Mn_j"], rules["Mn_k"])
    return {
        "to_metal": rules["MFil_c"], "between": METAL_FILL_SPACE,
        "min_width": METAL_FILL_MIN_WIDTH, "max_width": rules["MFil_a2"],
        "global": density, "window": (rules["MFil_h"], rules["MFil_k"]),
    }


def check_table(rules):
    errors = []
    if rules["AFil_g_w"] != rules["MFil_h_w"]:
        errors.append("Activ and metal density windows differ in size")
    for name, _, to_metal, between, passes, clear_same, clear_under in LAYERS:
        limit = layer_rules(name, rules)
        if to_metal < limit["to_metal"] or between < limit["between"]:
            errors.append(f"{name}: spacing under the kit's {limit['to_metal']} / {limit['between']} um")
        if name != "Activ" and (clear_same < to_metal or clear_under < 0):
            errors.append(f"{name}: distance to kept-clear wires under its distance to metal")
        for width, height, x_pitch, y_pitch in passes:
            if not limit["min_width"] <= min(width, height) <= max(width, height) <= limit["max_width"]:
                errors.append(f"{name}: box of {width} x {height} um outside {limit['min_width']} to {limit['max_width']} um")
            if any(round(value / GRID, 6) % 1 for value in (width, height, x_pitch, y_pitch)):
                errors.append(f"{name}: box or pitch off the {GRID} um grid")
            if round(1000 * min(x_pitch - width, y_pitch - height)) < round(1000 * between):
                errors.append(f"{name}: pitch {x_pitch} x {y_pitch} um leaves less than {between} um between boxes")
    return errors


# ---------------------------------------------------------------------------
# Density windows
# ---------------------------------------------------------------------------

def window_starts(low, high, size, step):
    count = max(1 + int((high - low - size) // step), 1)
    starts = [low + index * step for index in range(count)]
    if high - low > size + (count - 1) * step:
        starts.append(high - size)
    return starts


def density_windows(bbox, size):
    # The kit's deck steps windows by half their size from the lower left
    # and adds one row and column that end on the top and right edges.
    step = size // 2
    return [db.Box(x, y, x + size, y + size)
            for x in window_starts(bbox.left, bbox.right, size, step)
            for y in window_starts(bbox.bottom, bbox.top, size, step)]


# ---------------------------------------------------------------------------
# Workers
# ---------------------------------------------------------------------------

def find_outline(cell):
    index = cell.layout().find_layer(*OUTLINE)
    if index is None or cell.shapes(index).is_empty():
        return None
    return db.Region(cell.shapes(index)).merged()


def read_keep_clear(path):
    # Wires that the fill keeps a wider distance from, one box a line:
    # LAYER X1 Y1 X2 Y2 in database units
    metal_names = {name for name, *_rest in LAYERS if name != "Activ"}
    boxes = {name: [] for name in metal_names}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in metal_names:
                sys.exit(f"fill_gds: unread line {number} of {path}: {line.strip()}")
            boxes[fields[0]].append(db.Box(*(int(value) for value in fields[1:])))
    return boxes


def start_worker(path, top_name, window_boxes, keepout_box, clear_path):
    global layout, top, windows, outline, keepout, clear
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    windows = [db.Box(*box) for box in window_boxes]
    outline = find_outline(top)
    keepout = db.Box(*keepout_box)
    clear = {}
    if clear_path:
        for name, boxes in read_keep_clear(clear_path).items():
            clear[name] = db.Region(boxes)


def layer_sources(number):
    metal, fill = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype == FILL_DATATYPE:
            fill.append(index)
        elif info.layer == number or (info.layer, info.datatype) == NO_METAL_FILL:
            metal.append((index, info.datatype))
    return metal, fill


def collect(indexes, area):
    region = db.Region()
    for index in indexes:
        region.insert(db.Region(top.begin_shapes_rec_touching(index, area)))
    return (region & db.Region(area)).merged()


def instance_outlines(area):
    region = db.Region()
    for instance in top.each_touching_inst(area):
        region.insert(instance.bbox())
    return region.merged()


def fill_tile(task):
    row, coordinates, rules = task
    name, number, to_metal, between, passes, clear_same, clear_under = LAYERS[row]
    limit = layer_rules(name, rules)
    dbu = layout.dbu
    to_metal_dbu = round(to_metal / dbu)
    between_dbu = round(between / dbu)
    tile = db.Box(*coordinates)
    halo = 2 * max(to_metal_dbu, between_dbu) + 1000
    near = tile.enlarged(halo, halo)

    # Shapes near the tile; Activ keeps clear of the instances themselves
    sources, fill_sources = layer_sources(number)
    if name == "Activ":
        metal = instance_outlines(near)
    else:
        metal = collect([index for index, _ in sources], near)
    drawn = collect([index for index, datatype in sources if datatype == 0], tile)
    old_fill = collect(fill_sources, near)

    # Free area, owned by this tile alone
    free = db.Region(tile.enlarged(-(between_dbu // 2 + 1), -(between_dbu // 2 + 1)))
    free &= outline.sized(-to_metal_dbu)
    free -= db.Region(keepout).sized(to_metal_dbu)
    free -= metal.sized(to_metal_dbu)
    free -= old_fill.sized(between_dbu)

    # Wires kept clear: a wider distance on their own layer, and their
    # footprint with a margin on the metal layers below and above
    if clear and name != "Activ":
        same_dbu = round(clear_same / dbu)
        under_dbu = round(clear_under / dbu)
        reach = max(same_dbu, under_dbu) + 1000
        clear_near = db.Region(tile.enlarged(reach, reach))
        free -= (clear[name] & clear_near).sized(same_dbu)
        for other in (row - 1, row + 1):
            if 1 <= other < len(LAYERS):
                free -= (clear[LAYERS[other][0]] & clear_near).sized(under_dbu)

    # Passes
    scratch = db.Layout()
    scratch.dbu = dbu
    scratch_layer = scratch.layer(number, FILL_DATATYPE)
    # fill_region_multi places each free polygon's boxes from an origin of its
    # own and repeats until nothing more fits, keeping the spacing between its
    # turns. The origins are off the kit's 5 nm grid, so each box is moved to
    # the nearest grid point afterwards (2.5 nm at most, inside the 10 nm that
    # the table's spacings keep above the kit's).
    grid = round(GRID / dbu)
    new_fill = db.Region()
    for width, height, x_pitch, y_pitch in passes:
        size = db.Box(0, 0, round(width / dbu), round(height / dbu))
        if free.is_empty():
            break
        cell = scratch.create_cell(f"box_{size.width()}_{size.height()}")
        cell.shapes(scratch_layer).insert(size)
        target = scratch.create_cell("pass")
        target.fill_region_multi(free, cell.cell_index(), size,
                                 db.Vector(round(x_pitch / dbu), 0), db.Vector(0, round(y_pitch / dbu)),
                                 db.Vector(between_dbu, between_dbu), db.Region(), db.Box())
        placed = db.Region(target.begin_shapes_rec(scratch_layer))
        if placed.is_empty():
            continue

        # Free polygons can kiss at a corner, so boxes of two polygons may
        # touch or come too close. Both are dropped; a later pass may fill
        # the place.
        placed.merged_semantics = False
        close = placed.space_check(between_dbu, False, db.Metrics.Euclidian).polygons()
        crowded = placed.sized(1).merged().interacting(placed, 2)
        placed = placed.not_interacting(close).not_interacting(crowded)
        snapped = db.Region()
        for polygon in placed.each():
            box = polygon.bbox()
            dx = round(box.left / grid) * grid - box.left
            dy = round(box.bottom / grid) * grid - box.bottom
            snapped.insert(box.moved(dx, dy))
        snapped.merged_semantics = True
        new_fill += snapped
        free -= db.Region([polygon.bbox().enlarged(between_dbu, between_dbu) for polygon in placed.each()])

    # Rules on the tile's fill, the input's own fill included
    errors = []
    fill_here = new_fill + (old_fill & db.Region(tile))
    metrics = db.Metrics.Euclidian
    checks = [
        ("width", fill_here.width_check(round(limit["min_width"] / dbu), False, metrics)),
        ("spacing", (fill_here + old_fill).space_check(round(limit["between"] / dbu), False, metrics)),
        ("spacing to metal", fill_here.separation_check(metal, round(limit["to_metal"] / dbu), False, metrics)),
    ]
    for rule, markers in checks:
        if not markers.is_empty():
            errors.append(f"{name} fill {rule}: {markers.count()} markers in tile {tile}")
    wide = [polygon for polygon in fill_here.each()
            if max(polygon.bbox().width(), polygon.bbox().height()) * dbu > limit["max_width"] + 1e-6]
    if wide:
        errors.append(f"{name} fill wider than {limit['max_width']} um: {len(wide)} in tile {tile}")
    off_grid = [polygon for polygon in fill_here.each()
                if any(point.x % grid or point.y % grid for point in polygon.each_point_hull())]
    if off_grid:
        errors.append(f"{name} fill off the {GRID} um grid: {len(off_grid)} in tile {tile}")
    stray = fill_here - outline
    stray += fill_here & db.Region(keepout)
    if name == "Activ":
        stray += fill_here & metal
    if not stray.is_empty():
        errors.append(f"{name} fill outside the outline, in the keep-out or over a cell: {stray.count()} in tile {tile}")

    # Density bookkeeping
    material = (drawn + fill_here).merged() & db.Region(tile)
    in_windows = {}
    for index, window in enumerate(windows):
        if window.overlaps(tile):
            in_windows[index] = (material & db.Region(window & tile)).area()
    boxes = [(b.left, b.bottom, b.right, b.top) for b in (polygon.bbox() for polygon in new_fill.each())]
    return row, drawn.area(), material.area(), in_windows, boxes, errors


# ---------------------------------------------------------------------------
# Input rules
# ---------------------------------------------------------------------------

def input_errors(source, top_cell):
    errors = []
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.layer == TOP_METAL2 and not top_cell.begin_shapes_rec(index).at_end():
            errors.append(f"the input has shapes on TopMetal2 ({info})")
    return errors


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="xpic")
    parser.add_argument("--keepout", type=float, required=True, help="keep-out square at the south-east corner, um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--keep-clear", help="wires that the fill keeps clear of, LAYER X1 Y1 X2 Y2 a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    rules = kit_rules()
    errors = check_table(rules)
    if errors:
        sys.exit("fill_gds: " + "\n".join(errors))

    source = db.Layout()
    source.read(args.gds)
    top_cell = source.cell(args.top)
    if top_cell is None:
        sys.exit(f"fill_gds: {args.gds} holds no cell {args.top}")
    die = find_outline(top_cell)
    if die is None:
        sys.exit(f"fill_gds: no outline on {OUTLINE[0]}/{OUTLINE[1]} in {args.top}")
    errors = input_errors(source, top_cell)
    if errors:
        sys.exit("fill_gds: " + "\n".join(errors))
    dbu = source.dbu
    bbox = die.bbox()
    keepout_size = round(args.keepout / dbu)
    keepout_box = db.Box(bbox.right - keepout_size, bbox.bottom, bbox.right, bbox.bottom + keepout_size)
    die_area = die.area()
    window_boxes = density_windows(bbox, round(rules["MFil_h_w"] / dbu))
    del source, top_cell

    # Tiles
    step = round(TILE / dbu)
    tiles = [(x, y, min(x + step, bbox.right), min(y + step, bbox.top))
             for x in range(bbox.left, bbox.right, step)
             for y in range(bbox.bottom, bbox.top, step)]
    tasks = [(row, tile, rules) for row in range(len(LAYERS)) for tile in tiles]
    print(f"fill_gds: {len(tiles)} tiles of {TILE:.0f} um, {len(LAYERS)} layers, {args.threads} workers", flush=True)

    drawn_area = [0] * len(LAYERS)
    material_area = [0] * len(LAYERS)
    window_material = [[0] * len(window_boxes) for _ in LAYERS]
    boxes = [[] for _ in LAYERS]
    errors = []
    if args.keep_clear:
        counts = {name: len(boxes) for name, boxes in read_keep_clear(args.keep_clear).items()}
        print(f"fill_gds: keeps clear of {sum(counts.values())} wire boxes of {args.keep_clear}", flush=True)
    initial = (args.gds, args.top, [(b.left, b.bottom, b.right, b.top) for b in window_boxes],
               (keepout_box.left, keepout_box.bottom, keepout_box.right, keepout_box.top),
               args.keep_clear)
    with Pool(args.threads, initializer=start_worker, initargs=initial) as pool:
        for done, result in enumerate(pool.imap_unordered(fill_tile, tasks), 1):
            row, drawn, material, in_windows, tile_boxes, tile_errors = result
            drawn_area[row] += drawn
            material_area[row] += material
            for index, area in in_windows.items():
                window_material[row][index] += area
            boxes[row].extend(tile_boxes)
            errors.extend(tile_errors)
            if done % 100 == 0:
                print(f"fill_gds: {done} of {len(tasks)} tiles, {time.time() - started:.0f} s", flush=True)

    # Density table
    window_area = window_boxes[0].area()
    failures = []
    print()
    print(f"{'Layer':10s} {'Shapes':>9s} {'Before':>7s} {'After':>7s} {'Limits':>11s} "
          f"{'Window min':>11s} {'Window max':>11s} {'Limits':>11s}")
    for row, (name, *_rest) in enumerate(LAYERS):
        limit = layer_rules(name, rules)
        low, high = limit["global"]
        was = drawn_area[row] / die_area
        now = material_area[row] / die_area
        if not low <= now <= high:
            failures.append(f"{name}: global density {100 * now:.1f}% outside {100 * low:.0f} to {100 * high:.0f}%")
        window_text = f"{'-':>11s} {'-':>11s} {'-':>11s}"
        if limit["window"]:
            window_low, window_high = limit["window"]
            ratios = [area / window_area for area in window_material[row]]
            lowest, highest = min(ratios), max(ratios)
            for index, ratio in enumerate(ratios):
                if not window_low <= ratio <= window_high:
                    failures.append(f"{name}: window {window_boxes[index]} at {100 * ratio:.1f}%")
            window_text = (f"{100 * lowest:10.1f}% {100 * highest:10.1f}% "
                           f"{100 * window_low:4.0f} - {100 * window_high:2.0f}%")
        print(f"{name:10s} {len(boxes[row]):9d} {100 * was:6.1f}% {100 * now:6.1f}% "
              f"{100 * low:4.0f} - {100 * high:2.0f}% {window_text}")
    print()
    if errors:
        sys.exit("fill_gds: no output written\n" + "\n".join(errors))

    # Density is judged by the sign-off's density rules, not here
    for failure in failures:
        print(f"fill_gds: density outside the kit's limits, {failure}")

    # Output, in an order and without time stamps that a rebuild repeats,
    # since the tiles finish in any order
    layout_out = db.Layout()
    layout_out.read(args.gds)
    top_out = layout_out.cell(args.top)
    for row, (name, number, *_rest) in enumerate(LAYERS):
        shapes = top_out.shapes(layout_out.layer(number, FILL_DATATYPE))
        for box in sorted(boxes[row]):
            shapes.insert(db.Box(*box))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout_out.write(args.out, options)
    print(f"fill_gds: wrote {args.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
