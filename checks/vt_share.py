#!/usr/bin/env python3
# ==========================================================================
# vt_share.py    Threshold-voltage share of the standard cells
# ==========================================================================

import argparse
import os
import re
import sys
from collections import Counter

# ASAP7 cell names end in the flavour: _R, _L, _SL or _SRAM.
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVORS = ["L", "R", "SL", "SRAM"]
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

# Physical cells carry no logic and are left out of the share.
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")

DEFAULT_MACROS = ",".join(os.environ.get("SRAM_MACROS", "").split())


def fail(message):
    print(f"check-vt: FAIL: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_def(path):
    """Masters and placement status of every component of a DEF."""
    cells = []
    declared = None
    inside = False
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                break
            if not text:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)(.*);$", statement)
            if not match:
                fail(f"{path}:{number}: component not understood: {statement.strip()[:100]}")
            status = "UNPLACED"
            for word in ("PLACED", "FIXED", "COVER"):
                if re.search(rf"\+\s*{word}\b", match.group(3)):
                    status = word
            cells.append((match.group(2), status))
            statement = ""
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if inside:
        fail(f"{path}: COMPONENTS section not closed")
    if len(cells) != declared:
        fail(f"{path}: {len(cells)} components read, {declared} declared")
    return cells


def read_netlist(path, macros):
    """Masters of every cell instance in a flat Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign",
                "reg", "supply0", "supply1", "tri", "parameter", "localparam"}
    cells = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in keywords:
            continue
        master = words[0]
        if CELL_NAME.match(master) or master in macros:
            cells.append((master, "NETLIST"))
            continue
        fail(f"{path}: statement not understood: {' '.join(words)[:100]}")
    return cells


# --------------------------------------------------------------------------
# Count and report
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or flat Verilog netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--macros", default=DEFAULT_MACROS, help="masters that are not standard cells")
    args = parser.parse_args()
    macros = set(filter(None, args.macros.split(",")))
    if not macros:
        fail("no SRAM masters: set --macros or SRAM_MACROS")

    try:
        if args.design.endswith(".def"):
            cells = read_def(args.design)
        else:
            cells = read_netlist(args.design, macros)
    except OSError as error:
        fail(str(error))

    counts = Counter()
    physical = Counter()
    macro_count = 0
    unplaced = 0
    for master, status in cells:
        if master in macros:
            macro_count += 1
            continue
        match = CELL_NAME.match(master)
        if not match:
            fail(f"master {master} is neither an ASAP7 cell nor a listed macro")
        if master.startswith(PHYSICAL_PREFIXES):
            physical[master.split("_")[0]] += 1
            continue
        counts[match.group(1)] += 1
        if status == "UNPLACED":
            unplaced += 1

    total = sum(counts.values())
    if total == 0:
        fail(f"{args.design}: no standard cells")

    print(f"Cells of {args.design}")
    print(f"{'flavour':<8} {'count':>8} {'share':>8}")
    for flavor in FLAVORS:
        share = 100.0 * counts[flavor] / total
        print(f"{FLAVOR_NAMES[flavor]:<8} {counts[flavor]:>8} {share:>7.2f}%")
    print(f"{'total':<8} {total:>8}")
    excluded = ", ".join(f"{name} {count}" for name, count in sorted(physical.items())) or "none"
    print(f"Excluded: macros {macro_count}, physical cells ({excluded})")
    if unplaced:
        print(f"Note: {unplaced} counted cells are unplaced")

    slvt = 100.0 * counts["SL"] / total
    verdict = "PASS" if slvt <= args.limit else "FAIL"
    print(f"check-vt: {verdict}: SLVT {counts['SL']} of {total} cells, {slvt:.2f}% (limit {args.limit:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
