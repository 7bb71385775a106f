#!/usr/bin/env python3
# ==========================================================================
# merge_gds.py    Final DEF and cell layouts into one GDS
# ==========================================================================

import argparse
import fnmatch
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF out with the cells' GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", required=True, help="the block's SRAM masters, separated by spaces")
    parser.add_argument("--allow-empty", default="fakeram*")
    args = parser.parse_args()

    # The technology file names its LEFs relative to the DEF, so every LEF
    # is given again with its full path. Its layer map is kept.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = os.path.join(args.platform, "lef")
    options.lefdef_config.lef_files = (
        [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
        + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
        + [os.path.join(lef_dir, name + ".lef") for name in args.macros.split()])
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts fill the empty cells that the DEF placed.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in sorted(glob.glob(os.path.join(args.platform, "gds", "*.gds"))):
        layout.read(gds, merge)

    empty = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.bbox().empty() and not fnmatch.fnmatch(cell.name, args.allow_empty):
            empty.add(cell.name)
    if empty:
        print(f"merge_gds: cells without layout: {' '.join(sorted(empty))}")
        return 1

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.gds, save)
    print(f"merge_gds: {args.gds} written, top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
