#!/usr/bin/env python3
# ==========================================================================
# shift_gates.py    Router shift timing behind clock gates against sign-off
# ==========================================================================
#
# Usage: shift_gates.py ROUTER_DIR SIGNOFF_SHIFT_DIR [--corners ss ff]
# ROUTER_DIR holds one folder a corner written by shift_gates.tcl, and
# SIGNOFF_SHIFT_DIR is sign-off's timing/shift folder of the same layout.

import argparse
import re
import sys
from pathlib import Path

# Kinds of sta.tsv line that this comparison does not read
OTHER_KINDS = {"call", "cell_arc", "clock", "derived", "end", "loaded", "macro_pin", "nearest",
               "origin", "port", "sdc", "width"}
SUMMARY_KEYS = {"corner", "gates", "gates_behind_gates", "other_gate_loads", "registers_behind",
                "registers_clocked", "endpoints_behind", "endpoints_setup_timed", "endpoints_hold_timed",
                "endpoints_setup_all", "endpoints_hold_all", "register_inputs",
                "register_inputs_unchecked", "worst_setup_ps", "worst_hold_ps", "reference_pin"}
REPORT_SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def fail(message):
    print(f"shift_gates: {message}", file=sys.stderr)
    sys.exit(1)


def lines_of(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if not text:
        fail(f"{path} is empty")
    if not text.endswith("\n"):
        fail(f"{path} ends within a line, so it was cut short")
    return text.splitlines()


def number(text, path, line):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: unparsed value '{text}' in line '{line}'")


def required(text, path, line):
    value = number(text, path, line)
    if value is None:
        fail(f"{path}: no value in line '{line[:200]}'")
    return value


def table(path, header):
    lines = lines_of(path)
    if lines[0].split("\t") != header:
        fail(f"{path}: header is '{lines[0]}', not '{chr(9).join(header)}'")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}: unparsed line '{line}'")
        rows.append(fields)
    if not rows:
        fail(f"{path} has no rows")
    return rows


# --------------------------------------------------------------------------
# Router
# --------------------------------------------------------------------------

def read_router(folder, corner):
    path = folder / "summary.tsv"
    summary = {}
    for line in lines_of(path):
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in SUMMARY_KEYS:
            fail(f"{path}: unparsed line '{line}'")
        summary[fields[0]] = fields[1]
    missing = SUMMARY_KEYS - summary.keys()
    if missing:
        fail(f"{path}: no {', '.join(sorted(missing))}")
    if summary["corner"] != corner:
        fail(f"{path} is of corner {summary['corner']}, not {corner}")
    for key in SUMMARY_KEYS - {"corner", "reference_pin"}:
        value = number(summary[key], path, key)
        if value is None:
            fail(f"{path}: {key} has no value")
        summary[key] = value if key.startswith("worst") else int(value)

    path = folder / "registers.tsv"
    registers = {}
    header = ["clock_pin", "gate", "clocked", "rise_early_ps", "rise_late_ps", "fall_early_ps", "fall_late_ps"]
    for fields in table(path, header):
        line = "\t".join(fields)
        if fields[2] not in ("yes", "no"):
            fail(f"{path}: unparsed line '{line}'")
        times = [number(text, path, line) for text in fields[3:]]
        clocked = fields[2] == "yes"
        if clocked and None in times[:2]:
            fail(f"{path}: clocked register without a rising arrival in '{line}'")
        registers[fields[0]] = {"gate": fields[1], "clocked": clocked,
                                "arrival": (times[0] + times[1]) / 2 if clocked else None}
    if len(registers) != summary["registers_behind"]:
        fail(f"{path} holds {len(registers)} registers, its summary {summary['registers_behind']}")

    path = folder / "endpoints.tsv"
    endpoints = {}
    for fields in table(path, ["pin", "setup_ps", "hold_ps"]):
        line = "\t".join(fields)
        endpoints[fields[0]] = (number(fields[1], path, line), number(fields[2], path, line))
    if len(endpoints) != summary["endpoints_behind"]:
        fail(f"{path} holds {len(endpoints)} endpoints, its summary {summary['endpoints_behind']}")

    cells = {name: master for name, master in table(folder / "cells.tsv", ["cell", "master"])}
    return summary, registers, endpoints, cells


# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

def report_worst(path):
    for line in lines_of(path):
        match = REPORT_SLACK.match(line)
        if match:
            return float(match.group(1)) * 1000.0
    fail(f"{path} has no slack line")


def read_signoff(folder):
    if "SCRIPT FINISHED" not in "\n".join(lines_of(folder / "sta.log")):
        fail(f"{folder / 'sta.log'} does not say that the timing script finished")
    path = folder / "sta.tsv"
    registers, sinks, worst, references, cells = {}, {}, {}, [], {}
    slacks = {"max": {}, "min": {}}
    for line in lines_of(path):
        fields = line.split("\t")
        kind = fields[0]
        if kind in OTHER_KINDS:
            continue
        if kind == "register" and len(fields) == 8 and fields[4] in ("0", "1"):
            registers[fields[1]] = fields[4] == "1"
        elif kind == "sink" and len(fields) == 4:
            sinks[fields[2]] = required(fields[3], path, line) * 1000.0
        elif kind == "slack" and len(fields) == 7 and fields[1] in slacks:
            slack = required(fields[4], path, line) * 1000.0
            side = slacks[fields[1]]
            side[fields[5]] = min(slack, side.get(fields[5], slack))
        elif kind == "worst" and len(fields) == 3 and fields[1] in ("max", "min"):
            worst[fields[1]] = required(fields[2], path, line) * 1000.0
        elif kind == "cell" and len(fields) >= 4:
            required(fields[2], path, line)
            cells.update((name, fields[1]) for name in fields[3:])
        elif kind == "reference" and len(fields) == 4:
            required(fields[3], path, line)
            references.append(fields[2])
        else:
            fail(f"{path}: unparsed line '{line[:200]}'")
    for label, found in (("cell", cells), ("register", registers), ("sink", sinks), ("setup slack", slacks["max"]),
                         ("hold slack", slacks["min"])):
        if not found:
            fail(f"{path}: no {label} lines")
    for side in ("max", "min"):
        if side not in worst:
            fail(f"{path}: no worst {side} line")

    # The reports must agree with the table to their 0.1 ps of print.
    for side, name in (("max", "setup.rpt"), ("min", "hold.rpt")):
        printed = report_worst(folder / name)
        if abs(printed - worst[side]) > 0.06:
            fail(f"{folder / name} gives {printed:.1f} ps, sta.tsv {worst[side]:.3f} ps")
    return registers, sinks, slacks, worst, ",".join(references) or "none", cells


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def differences_of(pairs):
    """Count, mean difference and (pin, router, sign-off) of the largest one."""
    mean = sum(router - signoff for _, router, signoff in pairs) / len(pairs)
    return len(pairs), mean, max(pairs, key=lambda pair: abs(pair[1] - pair[2]))


def compare(router_dir, signoff_dir, corner, near):
    summary, registers, endpoints, cells = read_router(router_dir / corner, corner)
    signoff_registers, sinks, slacks, worst, reference, signoff_cells = read_signoff(signoff_dir / corner.upper())
    summary["signoff_reference_pin"] = reference

    # Both timers must have read the same netlist.
    differing = sorted(name for name in cells.keys() | signoff_cells.keys()
                       if cells.get(name) != signoff_cells.get(name))
    if differing:
        name = differing[0]
        fail(f"the router and sign-off read different netlists at {corner}: {len(differing)} cells differ, "
             f"such as {name} ({cells.get(name, 'absent')} against {signoff_cells.get(name, 'absent')})")
    absent = [pin for pin in registers if pin not in signoff_registers]
    if absent:
        fail(f"{len(absent)} registers behind gates at {corner}, such as {absent[0]}, have no sign-off line")

    figures = {"router": {}, "signoff": {}}
    figures["router"]["registers"] = len(registers)
    figures["signoff"]["registers"] = len(registers)
    figures["router"]["clocked"] = sum(entry["clocked"] for entry in registers.values())
    figures["signoff"]["clocked"] = sum(signoff_registers[pin] for pin in registers)
    figures["router"]["endpoints"] = len(endpoints)
    figures["signoff"]["endpoints"] = len(endpoints)
    for index, side, key in ((0, "max", "setup_timed"), (1, "min", "hold_timed")):
        figures["router"][key] = sum(values[index] is not None for values in endpoints.values())
        figures["signoff"][key] = sum(pin in slacks[side] for pin in endpoints)
    figures["router"]["setup_all"] = summary["endpoints_setup_all"]
    figures["signoff"]["setup_all"] = len(slacks["max"])
    figures["router"]["hold_all"] = summary["endpoints_hold_all"]
    figures["signoff"]["hold_all"] = len(slacks["min"])
    figures["router"]["unchecked"] = summary["register_inputs_unchecked"]
    figures["signoff"]["unchecked"] = None
    figures["router"]["worst_setup"] = summary["worst_setup_ps"]
    figures["signoff"]["worst_setup"] = worst["max"]
    figures["router"]["worst_hold"] = summary["worst_hold_ps"]
    figures["signoff"]["worst_hold"] = worst["min"]

    differences = {}
    for index, side, key in ((0, "max", "setup"), (1, "min", "hold")):
        router_values = [values[index] for values in endpoints.values() if values[index] is not None]
        signoff_values = [slacks[side][pin] for pin in endpoints if pin in slacks[side]]
        figures["router"][f"behind_{key}"] = min(router_values) if router_values else None
        figures["signoff"][f"behind_{key}"] = min(signoff_values) if signoff_values else None
        common = [(pin, values[index], slacks[side][pin]) for pin, values in endpoints.items()
                  if values[index] is not None and pin in slacks[side]]
        if not common:
            fail(f"no endpoint behind a gate has {key} slack from both timers at {corner}")
        differences[key] = differences_of(common)
        differences[f"worst_{key}"] = min(common, key=lambda pair: pair[2])
        close = [pair for pair in common if pair[2] < near]
        differences[f"near_{key}"] = differences_of(close) if close else None

    arrivals = [(pin, entry["arrival"], sinks[pin]) for pin, entry in registers.items()
                if entry["clocked"] and pin in sinks]
    if not arrivals:
        fail(f"no register behind a gate has a clock arrival from both timers at {corner}")
    differences["arrival"] = differences_of(arrivals)
    return summary, figures, differences


ROWS = (
    ("registers", "Registers behind gates", "d"),
    ("clocked", "  with a rising clock arrival", "d"),
    ("endpoints", "Data inputs behind gates (D, SI)", "d"),
    ("setup_timed", "  with setup slack", "d"),
    ("hold_timed", "  with hold slack", "d"),
    ("setup_all", "Endpoints with setup slack, all", "d"),
    ("hold_all", "Endpoints with hold slack, all", "d"),
    ("unchecked", "Register inputs without a check", "d"),
    ("worst_setup", "Worst setup, all (ps)", "+.1f"),
    ("worst_hold", "Worst hold, all (ps)", "+.1f"),
    ("behind_setup", "Worst setup behind gates (ps)", "+.1f"),
    ("behind_hold", "Worst hold behind gates (ps)", "+.1f"),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("router_dir", type=Path)
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--near", type=float, default=50.0, help="sign-off slack in ps under which an end is near")
    arguments = parser.parse_args()

    results = {corner: compare(arguments.router_dir, arguments.signoff_dir, corner, arguments.near) for corner in arguments.corners}

    first = results[arguments.corners[0]][0]
    print(f"Clock gates {first['gates']}, gates behind gates {first['gates_behind_gates']}, "
          f"other loads of gated clocks {first['other_gate_loads']}")
    print()
    columns = [(corner, timer) for corner in arguments.corners for timer in ("router", "signoff")]
    print(f"{'Shift mode':36s}" + "".join(f"{corner.upper() + ' ' + timer:>14s}" for corner, timer in columns))
    for key, label, style in ROWS:
        cells = []
        for corner, timer in columns:
            value = results[corner][1][timer][key]
            cells.append(f"{'-' if value is None else format(value, style):>14s}")
        print(f"{label:36s}" + "".join(cells))
    print()
    print(f"{'Router less sign-off behind gates':36s}{'Corner':>8s}{'Common':>8s}{'Mean':>8s}{'Router':>10s}"
          f"{'Sign-off':>10s}{'Largest':>9s}  Pin")
    for corner in arguments.corners:
        for key, label in (("setup", "setup slack (ps)"), ("hold", "hold slack (ps)"),
                           ("near_setup", f"  sign-off setup under {arguments.near:.0f}"),
                           ("near_hold", f"  sign-off hold under {arguments.near:.0f}"),
                           ("arrival", "rising clock arrival (ps)")):
            if results[corner][2][key] is None:
                print(f"{label:36s}{corner.upper():>8s}{0:8d}{'-':>8s}{'-':>10s}{'-':>10s}{'-':>9s}")
                continue
            count, mean, (pin, router, signoff) = results[corner][2][key]
            print(f"{label:36s}{corner.upper():>8s}{count:8d}{mean:+8.1f}{router:10.1f}{signoff:10.1f}"
                  f"{router - signoff:+9.1f}  {pin}")
    print()
    print(f"{'At sign-off worst end behind gates':36s}{'Corner':>8s}{'Router':>10s}{'Sign-off':>10s}  Pin")
    for corner in arguments.corners:
        for key in ("setup", "hold"):
            pin, router, signoff = results[corner][2][f"worst_{key}"]
            print(f"{key + ' slack (ps)':36s}{corner.upper():>8s}{router:10.1f}{signoff:10.1f}  {pin}")
    print()
    for corner in arguments.corners:
        summary = results[corner][0]
        print(f"Port reference at {corner.upper()}: router {summary['reference_pin']}, "
              f"sign-off {summary['signoff_reference_pin']}")


if __name__ == "__main__":
    main()
