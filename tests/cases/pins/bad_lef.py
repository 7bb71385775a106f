#!/usr/bin/env python3
# ==========================================================================
# bad_lef.py    Abstract with one pin changed, for check-pins
# ==========================================================================

import argparse
import re
import sys
from decimal import Decimal

# One M4 track: the horizontal M4 tracks of the kit are 0.048 um apart.
M4_TRACK = Decimal("0.048")
CHANGES = ("moved", "layer", "resized", "missing", "added", "direction", "size", "swapped")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="abstract to copy, such as views/1.2/ovd.lef")
    parser.add_argument("output")
    parser.add_argument("--change", choices=CHANGES, default="moved")
    parser.add_argument("--pin", default="east_rx_data[0]")
    parser.add_argument("--other", default="east_rx_data[2]", help="pin that trades places with --pin when swapped")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().split("\n")
    start = lines.index(f"  PIN {arguments.pin}") if f"  PIN {arguments.pin}" in lines else None
    if start is None:
        sys.exit(f"bad_lef: no PIN {arguments.pin} in {arguments.source}")
    end = lines.index(f"  END {arguments.pin}", start)
    pin = lines[start:end + 1]
    rects = [index for index, line in enumerate(pin) if line.strip().startswith("RECT")]
    if len(rects) != 1:
        sys.exit(f"bad_lef: PIN {arguments.pin} has {len(rects)} rectangles, expected one")
    words = pin[rects[0]].split()
    x0, y0, x1, y1 = (Decimal(word) for word in words[1:5])

    # One change to the pin or the outline
    if arguments.change == "moved":
        pin[rects[0]] = f"        RECT  {x0} {y0 + M4_TRACK} {x1} {y1 + M4_TRACK} ;"
    elif arguments.change == "resized":
        pin[rects[0]] = f"        RECT  {x0 - M4_TRACK} {y0} {x1} {y1} ;"
    elif arguments.change == "layer":
        layer = next(index for index, line in enumerate(pin) if line.strip().startswith("LAYER"))
        pin[layer] = re.sub(r"LAYER \w+", "LAYER M6", pin[layer])
    elif arguments.change == "direction":
        pin = [line.replace("DIRECTION INPUT", "DIRECTION OUTPUT") for line in pin]
    elif arguments.change == "added":
        pin = pin + [line.replace(arguments.pin, "spare_in") for line in pin]
    elif arguments.change == "missing":
        pin = []
    elif arguments.change == "size":
        size = next(index for index, line in enumerate(lines) if line.strip().startswith("SIZE"))
        lines[size] = re.sub(r"BY (\S+)", lambda match: f"BY {Decimal(match.group(1)) + M4_TRACK}", lines[size])
    elif arguments.change == "swapped":
        if f"  PIN {arguments.other}" not in lines:
            sys.exit(f"bad_lef: no PIN {arguments.other} in {arguments.source}")
        other_start = lines.index(f"  PIN {arguments.other}")
        other_end = lines.index(f"  END {arguments.other}", other_start)
        other_rects = [index for index in range(other_start, other_end) if lines[index].strip().startswith("RECT")]
        if len(other_rects) != 1:
            sys.exit(f"bad_lef: PIN {arguments.other} has {len(other_rects)} rectangles, expected one")
        pin[rects[0]], lines[other_rects[0]] = lines[other_rects[0]], pin[rects[0]]
    lines[start:end + 1] = pin

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    changed = f"{arguments.pin} and {arguments.other}" if arguments.change == "swapped" else arguments.pin
    print(f"bad_lef: {arguments.output}: {arguments.change} {changed}")


if __name__ == "__main__":
    main()
