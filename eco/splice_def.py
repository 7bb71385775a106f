#!/usr/bin/env python3
# ==========================================================================
# splice_def.py    Routed changed nets spliced into the patched DEF
# ==========================================================================

import argparse
import re
import sys


def sections(path):
    """Return the DEF's lines, and the NETS entries by name with their span."""
    lines = open(path).read().split("\n")
    start = end = None
    for number, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;$", line):
            start = number
        elif line == "END NETS":
            end = number
    if start is None or end is None or end < start:
        sys.exit(f"splice_def: {path} has no NETS section")
    entries = {}
    order = []
    name = None
    for number in range(start + 1, end):
        line = lines[number]
        match = re.match(r"^\s*- (\S+)", line)
        if name is None:
            if not match:
                sys.exit(f"splice_def: {path}:{number + 1}: unread line in NETS")
            name = match.group(1)
            first = number
        if line.rstrip().endswith(";"):
            if name in entries:
                sys.exit(f"splice_def: {path}: net {name} is listed twice")
            entries[name] = (first, number + 1)
            order.append(name)
            name = None
    if name is not None:
        sys.exit(f"splice_def: {path}: net {name} is not closed")
    return lines, start, end, entries, order


def entry(lines, entries, name):
    first, last = entries[name]
    return lines[first:last]


def outside_nets(lines, start, end):
    return lines[:start] + lines[end + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="finished DEF before the change")
    parser.add_argument("--patched", required=True, help="DEF after the change list, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="changed nets, one a line, name first")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    changed = [line.split()[0] for line in open(args.nets) if line.strip()]
    if not changed:
        sys.exit("splice_def: no changed net listed")

    base_lines, base_start, base_end, base_entries, _ = sections(args.base)
    lines, start, end, entries, order = sections(args.patched)
    routed_lines, _, _, routed_entries, _ = sections(args.routed)

    # Everything but the nets is the base's: cells, fill, pins, supply.
    if outside_nets(lines, start, end) != outside_nets(base_lines, base_start, base_end):
        sys.exit("splice_def: the patched DEF differs from the base outside its NETS section")

    # Each changed net comes from the routed DEF, with a wire.
    spliced = {}
    for name in changed:
        if name not in entries:
            sys.exit(f"splice_def: changed net {name} is not in the patched DEF")
        if name not in routed_entries:
            sys.exit(f"splice_def: changed net {name} is not routed in {args.routed}")
        text = entry(routed_lines, routed_entries, name)
        if not any("+ ROUTED" in line for line in text):
            sys.exit(f"splice_def: changed net {name} has no wire in {args.routed}")
        spliced[name] = text

    # Every other net keeps its entry of the base, wires included.
    kept = 0
    for name in order:
        if name in spliced:
            continue
        if name not in base_entries:
            sys.exit(f"splice_def: net {name} is new but not listed as changed")
        if entry(lines, entries, name) != entry(base_lines, base_entries, name):
            sys.exit(f"splice_def: net {name} is not listed as changed but differs from the base")
        kept += 1
    removed = [name for name in base_entries if name not in entries]
    if removed:
        sys.exit(f"splice_def: {len(removed)} nets of the base are gone, such as {removed[0]}")

    body = []
    for name in order:
        body.extend(spliced.get(name) or entry(lines, entries, name))
    output = lines[:start + 1] + body + lines[end:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))

    added = sum(1 for name in changed if name not in base_entries)
    with open(args.report, "w") as handle:
        handle.write(f"nets kept with the base's wires  {kept}\n")
        handle.write(f"nets routed again                 {len(changed) - added}\n")
        handle.write(f"nets added                        {added}\n")
        for name in changed:
            handle.write(f"changed {name}\n")
    print(open(args.report).read().split("changed")[0].rstrip())


if __name__ == "__main__":
    main()
