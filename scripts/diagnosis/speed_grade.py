#!/usr/bin/env python3
# ==========================================================================
# speed_grade.py    Path groups of a speed-grade report as a table
# ==========================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

OUTPUT_PINS = re.compile(r"^(Y|QN|Q|CON|SN|GCLK|rd_out\[\d+\])$")
ROW = re.compile(r"^\s*((?:-?[\d.]+\s+)+)([v^])\s+(\S+)\s+\((\S+)\)\s*$")
FLAVOR = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def fail(message):
    print(f"speed_grade: {message}", file=sys.stderr)
    sys.exit(1)


def worst_path(path):
    """Cells, flavours, wire and cell delay of the first path in a report."""
    text = path.read_text()
    if "data arrival time" not in text:
        fail(f"{path}: no path")
    text = text.split("data arrival time")[0]
    cells = []
    wire = 0.0
    start = None
    arrival = None
    for line in text.splitlines():
        match = ROW.match(line)
        if not match:
            continue
        numbers = [float(value) for value in match.group(1).split()]
        if len(numbers) < 2:
            fail(f"{path}: unread row '{line}'")
        delay, time = numbers[-2], numbers[-1]
        name, kind = match.group(3), match.group(4)
        pin = name.rsplit("/", 1)[-1]
        if kind in ("in", "out"):
            start = time if start is None else start
        elif OUTPUT_PINS.match(pin):
            if start is None:
                start = time - delay
            # A full adder's carry feeds its own sum output: one cell, two rows
            instance = name.rsplit("/", 1)[0]
            if not cells or cells[-1][0] != instance:
                cells.append((instance, kind))
        elif start is not None:
            wire += delay
        arrival = time
    if start is None or arrival is None or not cells:
        fail(f"{path}: no data path rows")
    slack = re.search(r"(-?[\d.]+)\s+slack", path.read_text())
    if not slack:
        fail(f"{path}: no slack line")
    flavors = collections.Counter(FLAVOR.get(kind.rsplit("_", 1)[-1], "macro") for _, kind in cells)
    return {"cells": len(cells), "flavors": flavors, "wire": wire, "data": arrival - start,
            "slack": float(slack.group(1))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    table = args.folder / "groups.txt"
    if not table.is_file():
        fail(f"{table} is missing")
    slacks = collections.defaultdict(list)
    for line in table.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{table}: unread line '{line}'")
        slacks[fields[0]].append(float(fields[2]))
    if not slacks:
        fail(f"{table} has no rows")

    print(f"{'group':<20}{'ends':>6}{'worst':>9}{'near':>6}{'cells':>7}{'SLVT':>6}{'LVT':>5}{'RVT':>5}"
          f"{'data':>8}{'wire':>7}")
    for name, values in slacks.items():
        worst = min(values)
        near = sum(1 for value in values if value < worst + 50)
        path = worst_path(args.folder / f"{name}.rpt")
        if abs(path["slack"] - worst) > 0.05:
            fail(f"{name}: report slack {path['slack']} differs from the table's {worst}")
        flavors = path["flavors"]
        share = 100.0 * path["wire"] / path["data"] if path["data"] > 0 else 0.0
        print(f"{name:<20}{len(values):>6}{worst:>9.1f}{near:>6}{path['cells']:>7}{flavors['SLVT']:>6}"
              f"{flavors['LVT']:>5}{flavors['RVT']:>5}{path['data']:>8.1f}{share:>6.1f}%")


if __name__ == "__main__":
    main()
