#!/usr/bin/env python3
# ==========================================================================
# tie_list.py    Change list that unties inputs on port paths
# ==========================================================================
"""Write the release 1.2 change list from the tied-pin query of release 1.1.

Each tied pair on a port path loses one of its pins to a constant that
leaves the cell's function as it was: the AND inputs of AO cells go to a
logic 1, the OR inputs of OA cells to a logic 0. A 1 comes from the output
of a free spare inverter, NAND2 or NOR2, whose inputs already sit on its
group's tie-low net; a 0 is that tie-low net itself. A net that reaches two
product terms of one cell (A1 and B1 of an AO332, say) can't take a
constant, so one of its pins moves to a copy made by a free spare buffer.
Sources come from the nearest spare group that has one free, strongest
kind first, and each drives a bounded number of pins so that its net stays
short.
"""
import argparse
import re
import sys
from collections import defaultdict

# Pin that takes a constant, by master family and tied pins
CONSTANT_MOVES = {
    ("AO32", "A2,A3"): (["A3"], 1),
    ("AO32", "A1,A2"): (["A2"], 1),
    ("AO332", "A2,A3"): (["A3"], 1),
    ("AO332", "B2,B3"): (["B3"], 1),
    ("AO221", "A1,A2"): (["A2"], 1),
    ("OA33", "A2,A3"): (["A3"], 0),
    ("OA33", "A1,A2,A3"): (["A2", "A3"], 0),
}
# Cells whose A1 takes the constant, its net moving onto A2. With A2 or A3
# moved, the router left five spacing faults on M2 at the pins of _49450_
# in the bottom row, beside the held wire of A1. Moving A1's net as well
# frees that wire, and the AND inputs are alike in the function.
ROTATED = {"_49450_"}

# Pin that takes a buffered copy, for a net on two product terms
COPY_MOVES = {
    ("AO332", "A1,B1"): "B1",
    ("AO332", "A1,C1"): "C1",
    ("AO32", "A1,B1"): "B1",
}
# Free spares that give a 1 with their inputs low, strongest first, and
# the pins each may drive
HIGH_SOURCES = [("inv", 10), ("nand2", 6), ("nor2", 6)]


def family(master):
    return re.match(r"([A-Z]+\d+)x", master).group(1)


def read_def(path):
    """Placed components and each instance pin's net."""
    places = {}
    pin_net = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if inst != "PIN":
                        pin_net[(inst.replace("\\", ""), pin)] = net
    if not places or not pin_net:
        sys.exit(f"tie_list.py: no components or nets read from {path}")
    return places, pin_net


def read_query(path):
    groups = []
    total = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("# ") and "tied pin groups on port paths" in line:
                total = int(line.split()[1])
            if line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 4:
                sys.exit(f"tie_list.py: unreadable query line: {line.rstrip()}")
            inst, master = fields[0].split()
            pins, net = fields[1].split()
            ports = fields[2].replace("{", "").replace("}", "")
            groups.append((inst.replace("\\", ""), master, pins, net, ports))
    if total is None or total != len(groups):
        sys.exit(f"tie_list.py: {path} has no total line or a total other than its {len(groups)} groups")
    return groups


def free_spares(places, pin_net):
    """Free spares by group: inputs on the group's tie-low net, output unconnected."""
    free = defaultdict(dict)
    low_nets = {}
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_(\w+?_\d+)_(inv|nand2|nor2|buf)_(\d+)$", name)
        if not match:
            continue
        group, kind = match.group(1), match.group(2)
        low = f"spare_{group}_low"
        inputs = [pin for (inst, pin) in pin_net if inst == name and pin != "Y"]
        if pin_net.get((name, "Y")) is None and inputs and all(pin_net[(name, pin)] == low for pin in inputs):
            free[group].setdefault(kind, []).append((name, x, y))
        tie = places.get(f"spare_{group}_tie")
        if tie is None:
            sys.exit(f"tie_list.py: spare group {group} has no tie cell")
        low_nets[group] = (low, tie[1], tie[2])
    return free, low_nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--query", required=True, help="tied-pin report of the base netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="finished DEF of the base")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    places, pin_net = read_def(args.def_file)
    groups = read_query(args.query)
    free, low_nets = free_spares(places, pin_net)

    # pin_net keys only exist for connected pins, so index spare pins once
    high_sources = []
    for group in sorted(free):
        for rank, (kind, capacity) in enumerate(HIGH_SOURCES):
            for name, x, y in sorted(free[group].get(kind, [])):
                high_sources.append({"name": name, "group_at": low_nets[group][1:], "rank": rank,
                                     "left": capacity, "loads": []})
    buffers = [{"name": name, "at": (x, y), "used": False}
               for group in sorted(free) for name, x, y in sorted(free[group].get("buf", []))]

    lows = defaultdict(list)
    copies = []
    rotations = []
    unknown = []
    for inst, master, pins, net, ports in groups:
        if inst not in places:
            sys.exit(f"tie_list.py: {inst} is not in {args.def_file}")
        at = places[inst][1:]
        key = (family(master), pins)
        if key in CONSTANT_MOVES:
            moved, value = CONSTANT_MOVES[key]
            if inst in ROTATED:
                if key != ("AO32", "A2,A3"):
                    sys.exit(f"tie_list.py: {inst} can't be rotated")
                rotations.append((inst, pin_net[(inst, "A1")]))
                moved = ["A1"]
            for pin in moved:
                if value == 1:
                    candidates = [s for s in high_sources if s["left"] > 0]
                    if not candidates:
                        sys.exit("tie_list.py: no free spare left for a logic 1")
                    source = min(candidates, key=lambda s: (distance(s["group_at"], at), s["rank"], s["name"]))
                    source["left"] -= 1
                    source["loads"].append((inst, pin, master, pins, net, ports))
                else:
                    group = min(low_nets, key=lambda g: (distance(low_nets[g][1:], at), g))
                    lows[low_nets[group][0]].append((inst, pin, master, pins, net, ports))
        elif key in COPY_MOVES:
            candidates = [b for b in buffers if not b["used"]]
            if not candidates:
                sys.exit("tie_list.py: no free spare buffer left")
            source = min(candidates, key=lambda b: (distance(b["at"], at), b["name"]))
            source["used"] = True
            copies.append((source["name"], inst, COPY_MOVES[key], master, pins, net, ports))
        else:
            unknown.append(f"{inst} {master} {pins}")
    if unknown:
        sys.exit("tie_list.py: no move known for " + "; ".join(unknown))

    lines = [
        "# " + "=" * 74,
        "# ovd_1_2.changes.tcl    Metal-only change list of release 1.2",
        "# " + "=" * 74,
        "",
        "# Generated by eco_1_2/tie_list.py from the tied-pin query",
        "# (eco_1_2/tied_pins.tcl) of the release 1.1 routed netlist and the",
        "# release 1.1 finished DEF. Each block names the tied net, the ports",
        "# whose paths run through it and the pin that leaves it.",
    ]
    moved_pins = 0
    for inst, net in rotations:
        lines += ["", f"# {inst}: its A1 net moves onto A2, and A1 takes a logic 1 below",
                  f"spare_connect {inst} A2 {net}"]
        moved_pins += 1
    for source in high_sources:
        if not source["loads"]:
            continue
        tie = "tie_high_" + source["name"].removeprefix("spare_")
        lines += ["", f"# Logic 1 from {source['name']}", f"spare_connect {source['name']} Y {tie}"]
        for inst, pin, master, pins, net, ports in source["loads"]:
            lines.append(f"spare_connect {inst} {pin} {tie}    ;# {master} {pins} on {net}, {ports}")
            moved_pins += 1
    for low in sorted(lows):
        lines += ["", f"# Logic 0 from the tie-low net {low}"]
        for inst, pin, master, pins, net, ports in lows[low]:
            lines.append(f"spare_connect {inst} {pin} {low}    ;# {master} {pins} on {net}, {ports}")
            moved_pins += 1
    for buffer, inst, pin, master, pins, net, ports in copies:
        copy = "copy_" + net.strip("_") + "_" + buffer.removeprefix("spare_")
        lines += ["", f"# Copy of {net} from {buffer}, for a net on two product terms",
                  f"spare_connect {buffer} A {net}",
                  f"spare_connect {buffer} Y {copy}",
                  f"spare_connect {inst} {pin} {copy}    ;# {master} {pins} on {net}, {ports}"]
        moved_pins += 1
    used = sum(1 for s in high_sources if s["loads"]) + len(copies)
    lines += ["", f"# {len(groups)} tied groups, {moved_pins} pins moved, {used} spare cells used", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"tie_list.py: {len(groups)} tied groups, {moved_pins} pins moved, {used} spare cells used")


if __name__ == "__main__":
    main()
