#!/usr/bin/env python3
# ==========================================================================
# hold_cells.py    Hold repair cells of a netlist against a limit
# ==========================================================================

import argparse
import re
import sys
from collections import Counter

# Exit status: 1 over the limit, 2 for a netlist that could not be read
OVER = 1
BROKEN = 2

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max", type=int, required=True, help="most hold repair cells allowed")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the repair's hold cells")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"check-hold-cells: ERROR: {error}")
        return BROKEN
    if "endmodule" not in text:
        print(f"check-hold-cells: ERROR: {args.netlist} has no endmodule")
        return BROKEN

    masters = Counter()
    instances = 0
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        instances += 1
        name = match.group(2).lstrip("\\")
        if name.startswith(args.prefix):
            masters[match.group(1)] += 1
    if instances == 0:
        print(f"check-hold-cells: ERROR: no instance read from {args.netlist}")
        return BROKEN

    total = sum(masters.values())
    print(f"{'master':<28}{'cells':>8}")
    for master, count in sorted(masters.items()):
        print(f"{master:<28}{count:>8}")
    print(f"{'total':<28}{total:>8}  of {instances} instances")
    if total > args.max:
        print(f"check-hold-cells: FAIL: {total} hold cells, more than {args.max}")
        return OVER
    print(f"check-hold-cells: PASS: {total} hold cells, at most {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
