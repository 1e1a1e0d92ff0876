#!/usr/bin/env python3
# ===========================================================================
# merge_gds.py : stream the final DEF with the kit's cell layouts
# ===========================================================================

import argparse
import os
import sys

import klayout.db as db

MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Cells of the SRAM layout that the kit ships empty on purpose
EMPTY_ALLOWED = (
    "RM_IHPSG13_1P_BITKIT_16x2_CORNER",
    "RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_corner",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_edge_lr",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_tap_lr",
    "RM_IHPSG13_1P_BITKIT_16x2_POWER_ramtap",
    "RM_IHPSG13_1P_BITKIT_16x2_TAP",
    "RM_IHPSG13_1P_BITKIT_16x2_TAP_LR",
)


def kit_paths():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    ref = os.path.join(kit, "libs.ref")
    tech = os.path.join(kit, "libs.tech", "klayout", "tech")
    lefs = [
        os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(ref, "sg13g2_sram", "lef", MACRO + ".lef"),
    ]
    layouts = [
        os.path.join(ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
        os.path.join(ref, "sg13g2_sram", "gds", MACRO + ".gds"),
    ]
    return os.path.join(tech, "sg13g2.lyt"), os.path.join(tech, "sg13g2.map"), lefs, layouts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="xpic")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology_file, map_file, lefs, layout_files = kit_paths()
    for path in [technology_file, map_file, args.def_file] + lefs + layout_files:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: missing {path}")

    # Cell layouts are read from the kit where they lie
    cell_layouts = []
    for path in layout_files:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    # The technology's LEF/DEF settings, with every path made absolute, since
    # the file's own paths count from the DEF's folder and vias go missing
    # with only a warning otherwise
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = map_file
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.macro_layouts = cell_layouts
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF holds no cell {args.top}")

    # A cell that is still empty had no layout in the kit
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in EMPTY_ALLOWED or cell.name.startswith("VIA_"):
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            empty.append(cell.name)
    if empty:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(set(empty))))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()

    # No time stamps, so that a rebuild gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_gds: wrote {args.out} with {len(list(top.called_cells()))} cells under {args.top}")


if __name__ == "__main__":
    main()
