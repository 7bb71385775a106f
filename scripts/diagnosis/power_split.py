#!/usr/bin/env python3
# ==========================================================================
# power_split.py    Logic power of a signed-off block by unit
# ==========================================================================
#
# Usage: power_split.py LAYOUT_DIR SIGNOFF_DIR [--out DIR]
# Reads the sign-off run's report.json and power/instances.tsv and the
# layout's final netlist (ovd.v). Cells outside any unit's registers are
# given to the units whose registers their output cone reaches, in equal
# shares.

import argparse
import csv
import json
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Library, Netlist, instance_kind, port_family, signoff_libraries, unit_of_register  # noqa: E402

COMPONENTS = ("internal_w", "switching_w", "leakage_w", "total_w")
REPORT_KEYS = ("power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw",
               "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
TRANSPARENT = ("hold buffers", "port buffers", "scan")


def read_figures(signoff_dir):
    path = Path(signoff_dir) / "report.json"
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [key for key in REPORT_KEYS if key not in figures]
    if missing:
        raise SystemExit(f"{path}: no {', '.join(missing)}")
    return figures


def read_instances(signoff_dir):
    path = Path(signoff_dir) / "power" / "instances.tsv"
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(COMPONENTS) - set(rows[0]):
        raise SystemExit(f"{path}: no per-instance power columns")
    return {row["instance"]: (row["cell"], [float(row[key]) for key in COMPONENTS]) for row in rows}


# --------------------------------------------------------------------------
# Cone attribution
# --------------------------------------------------------------------------

def fanout_units(netlist, kinds):
    """Units whose registers, macros or output ports each cell's outputs reach."""
    reach = {}
    for start in netlist.cells:
        if start in reach or kinds[start] is not None:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach and not expanded:
                continue
            followers = []
            for net in netlist.output_nets(name):
                for load, _pin in netlist.loads.get(net, ()):
                    followers.append(load)
                if net in netlist.ports and netlist.ports[net] == "output":
                    followers.append("port:" + port_family(net))
            pending = [load for load in followers
                       if not load.startswith("port:") and kinds[load] in (None, *TRANSPARENT)
                       and load not in reach]
            if not expanded and pending:
                stack.append((name, True))
                stack.extend((load, False) for load in pending)
                continue
            units = set()
            for load in followers:
                if load.startswith("port:"):
                    units.add(load)
                elif kinds[load] in (None, *TRANSPARENT):
                    units |= reach.get(load, set())
                elif kinds[load] == "unit":
                    units.add(unit_of_register(load))
            reach[name] = frozenset(units)
    return reach


def classify(netlist):
    kinds = {}
    for name, cell in netlist.cells.items():
        kind = instance_kind(name, cell)
        if kind == "clock gates":
            kind = "clock tree"
        if kind is None and (netlist.is_register(name) or netlist.is_macro(name)):
            kind = "unit" if unit_of_register(name) else "spare"
        kinds[name] = kind
    return kinds


def timer_class(netlist, name, kind):
    """The group that the timer's power report puts a cell in."""
    if netlist.is_macro(name):
        return "macro"
    if kind == "clock tree":
        return "clock"
    if netlist.is_register(name):
        return "sequential"
    return "combinational"


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Logic power by unit and component.")
    parser.add_argument("layout_dir")
    parser.add_argument("signoff_dir")
    parser.add_argument("--out", default=None, help="folder for power_units.tsv and power.json")
    args = parser.parse_args()

    figures = read_figures(args.signoff_dir)
    instances = read_instances(args.signoff_dir)
    library = Library(signoff_libraries(args.signoff_dir))
    netlist = Netlist(Path(args.layout_dir) / "ovd.v", library)

    missing = [name for name in netlist.cells if name not in instances]
    if missing:
        raise SystemExit(f"{len(missing)} netlist instances have no power row, first {missing[0]}")

    kinds = classify(netlist)
    reach = fanout_units(netlist, kinds)

    by_unit = defaultdict(lambda: [0.0] * 4)
    by_class = defaultdict(lambda: [0.0] * 4)
    shared_cells = 0
    shared_power = 0.0
    for name in netlist.cells:
        cell, power = instances[name]
        kind = kinds[name]
        if kind == "physical":
            continue
        klass = timer_class(netlist, name, kind)
        by_class[klass] = [a + b for a, b in zip(by_class[klass], power)]
        if kind == "unit":
            owners = [unit_of_register(name)]
        elif kind is not None:
            owners = [kind]
        else:
            targets = reach.get(name, frozenset())
            units = sorted(unit for unit in targets if not unit.startswith("port:"))
            owners = units or sorted(targets) or ["unreached logic"]
            if len(owners) > 1:
                shared_cells += 1
                shared_power += power[3]
        share = 1.0 / len(owners)
        for owner in owners:
            key = f"{owner} (SRAM)" if klass == "macro" else owner
            by_unit[key] = [a + b * share for a, b in zip(by_unit[key], power)]

    table_total = sum(power[3] for _cell, power in instances.values())
    fixed_macro = figures["power_mw"] - table_total * 1e3
    logic_mw = figures["power_mw"] - figures["macro_power_mw"]

    print(f"Sign-off figures ({Path(args.signoff_dir) / 'report.json'}), mW")
    for key in REPORT_KEYS:
        print(f"  {key:24s} {figures[key]:9.3f}")
    print(f"  {'logic (total - macro)':24s} {logic_mw:9.3f}")
    print(f"  {'instances.tsv total':24s} {table_total * 1e3:9.3f}")
    print(f"  {'macro power not in table':24s} {fixed_macro:9.3f}")
    print()
    print("Timer class          internal  switching   leakage     total   (mW, from instances.tsv)")
    for klass in ("sequential", "clock", "combinational", "macro"):
        values = by_class[klass]
        print(f"  {klass:18s}" + "".join(f"{value * 1e3:10.3f}" for value in values))
    logic = [sum(by_class[klass][index] for klass in ("sequential", "clock", "combinational"))
             for index in range(4)]
    print(f"  {'logic':18s}" + "".join(f"{value * 1e3:10.3f}" for value in logic))
    print()
    print("Group                      internal  switching   leakage     total   share of logic")
    rows = sorted(by_unit.items(), key=lambda item: -item[1][3])
    for key, values in rows:
        if key.endswith("(SRAM)"):
            continue
        print(f"  {key:24s}" + "".join(f"{value * 1e3:10.3f}" for value in values)
              + f"   {100 * values[3] / logic[3]:5.1f} %")
    print(f"  cells shared by several units: {shared_cells}, {shared_power * 1e3:.3f} mW split equally")
    for key, values in rows:
        if key.endswith("(SRAM)"):
            print(f"  {key:24s}" + "".join(f"{value * 1e3:10.3f}" for value in values))

    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        with open(out / "power_units.tsv", "w") as handle:
            handle.write("group\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for key, values in rows:
                handle.write(key + "\t" + "\t".join(f"{value * 1e3:.4f}" for value in values) + "\n")
        summary = {"figures": {key: figures[key] for key in REPORT_KEYS},
                   "logic_mw": logic_mw,
                   "classes_mw": {klass: [value * 1e3 for value in values] for klass, values in by_class.items()},
                   "shared_cells": shared_cells, "shared_mw": shared_power * 1e3}
        (out / "power.json").write_text(json.dumps(summary, indent=1) + "\n")


if __name__ == "__main__":
    main()
