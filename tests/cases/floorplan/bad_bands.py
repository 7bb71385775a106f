#!/usr/bin/env python3
# ==========================================================================
# bad_bands.py    Outline record with a band plan that does not fit
# ==========================================================================

import argparse
import sys

# First-cut heights of the full-size block, north to south
FULL_SIZE_PLAN = (("north", 20), ("slab", 175), ("compute", 75), ("south", 30))
ROW_HEIGHT = 0.27
CHANGES = ("scaled", "gap", "missing", "bound")


def is_band(line):
    return line.startswith("band_") and len(line.split()) == 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="outline record to copy, such as LAYOUT_DIR/outline.txt")
    parser.add_argument("output")
    parser.add_argument("--change", choices=CHANGES, default="scaled")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().splitlines()
    bands = [line.split() for line in lines if is_band(line)]
    if len(bands) < 2:
        sys.exit(f"bad_bands: {arguments.source} holds no band plan")

    # One change to the record
    if arguments.change == "scaled":
        top = max(float(words[2]) for words in bands)
        bottom = min(float(words[1]) for words in bands)
        scale = (top - bottom) / sum(height for _, height in FULL_SIZE_PLAN)
        lines = [line for line in lines if not is_band(line)]
        for band, height in FULL_SIZE_PLAN:
            lines.append(f"band_{band:<13} {top - height * scale:.4f} {top:.4f}")
            top -= height * scale
    elif arguments.change == "gap":
        index = next(index for index, line in enumerate(lines) if line.startswith("band_slab "))
        name, bottom, top = lines[index].split()
        lines[index] = f"{name:<18} {bottom} {float(top) - ROW_HEIGHT:.4f}"
    elif arguments.change == "missing":
        lines = [line for line in lines if not is_band(line)]
    elif arguments.change == "bound":
        lines = [line for line in lines if not line.startswith("band_density_max")]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"bad_bands: {arguments.output}: {arguments.change}")


if __name__ == "__main__":
    main()
