#!/usr/bin/env python3
# ==========================================================================
# band_report.py    Cell area and density of each floorplan band
# ==========================================================================

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import band_plan, read_def, read_lef_macros, read_record  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def read_netlist_masters(path):
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) != "module":
                masters[match.group(2).replace("\\", "")] = match.group(1)
    return masters


def main():
    parser = argparse.ArgumentParser(description="Area and density of each band at a placement.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--outline", required=True, help="outline record of the floorplan")
    parser.add_argument("--row-height", type=float, default=0.27, help="row height in um")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    macros = read_lef_macros(sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
                             + sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef"))))
    design = read_def(args.def_file)
    synthesized = read_netlist_masters(args.netlist)

    # The core is the extent of the rows.
    rows = design["rows"]
    x0 = min(row[0] for row in rows)
    x1 = max(row[2] for row in rows)
    y0 = min(row[1] for row in rows)
    y1 = max(row[1] for row in rows) + args.row_height

    # Bands as the floorplan recorded them
    _, band_lines, _ = read_record(args.outline)
    plan, faults = band_plan(band_lines, y0, y1)
    if faults:
        print(f"band_report: {args.outline}: {'; '.join(faults)}")
        return 1
    bands = [(band, low, high) for band, (low, high) in plan.items()]

    # Cells count in the band of their centre, macros by their overlap.
    totals = {band: {"macro": 0.0, "synth": 0.0, "placed": 0.0, "count": 0} for band, _, _ in bands}
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(PHYSICAL) or master not in macros:
            continue
        width, height = macros[master]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        for band, low, high in bands:
            if macros[master]["class"] == "BLOCK":
                overlap = max(0.0, min(high, component["y"] + height) - max(low, component["y"]))
                totals[band]["macro"] += overlap * width
            elif low <= component["y"] + height / 2 < high:
                totals[band]["placed"] += width * height
                totals[band]["count"] += 1
                source = synthesized.get(name)
                if source in macros:
                    source_width, source_height = macros[source]["size"]
                    totals[band]["synth"] += source_width * source_height

    print(f"Bands of {os.path.basename(args.def_file)}, core {x1 - x0:.2f} x {y1 - y0:.2f} um, areas in um2")
    print(f"{'band':<8} {'height':>7} {'area':>8} {'macros':>8} {'free':>8} {'cells':>6} "
          f"{'synth':>8} {'density':>8} {'placed':>8} {'density':>8}")
    for band, low, high in bands:
        total = totals[band]
        area = (high - low) * (x1 - x0)
        free = area - total["macro"]
        print(f"{band:<8} {high - low:7.1f} {area:8.0f} {total['macro']:8.0f} {free:8.0f} {total['count']:6d} "
              f"{total['synth']:8.0f} {100 * total['synth'] / free:7.1f}% {total['placed']:8.0f} "
              f"{100 * total['placed'] / free:7.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
