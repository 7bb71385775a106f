#!/usr/bin/env python3
# ==========================================================================
# registers.py    Register enables, load rates and clock gating by unit
# ==========================================================================
#
# Usage: registers.py LAYOUT_DIR SIGNOFF_DIR [--out DIR]
# Reads the layout's final netlist (ovd.v) and the workload's net toggle
# rates (activity/activity.tcl of the sign-off run). A register's value
# changes per cycle are its QN toggle rate over the core clock's.

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Library, Netlist, signoff_libraries, unit_of_register  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
CLOCK_PORT = "clk"
RARE = (0.05, 0.20)


def read_activity(signoff_dir):
    path = Path(signoff_dir) / "activity" / "activity.tcl"
    rates = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise SystemExit(f"{path}: unparsed line {line.strip()[:80]}")
            name = match.group(1).replace("\\", "")
            rates[name] = float(match.group(2))
    if CLOCK_PORT not in rates or rates[CLOCK_PORT] <= 0:
        raise SystemExit(f"{path}: no toggle rate for the clock port {CLOCK_PORT}")
    return rates


def clock_gate(netlist, register):
    """The clock gate that a register's CLK comes through, or None for the bare clock."""
    net = netlist.pins[register].get("CLK")
    if net is None:
        raise SystemExit(f"register {register} has no CLK connection")
    for _depth in range(64):
        if net == CLOCK_PORT:
            return None
        driver, _pin = netlist.drivers.get(net, (None, None))
        if driver is None:
            raise SystemExit(f"clock net {net} of {register} has no driver")
        cell = netlist.cells[driver]
        if cell.startswith("ICG"):
            return driver
        if not re.match(r"(BUF|INV|HB)", cell):
            raise SystemExit(f"clock of {register} passes {cell} {driver}")
        inputs = netlist.input_nets(driver)
        if len(inputs) != 1:
            raise SystemExit(f"clock buffer {driver} has {len(inputs)} inputs")
        net = inputs[0]
    raise SystemExit(f"clock of {register} is deeper than 64 buffers")


def main():
    parser = argparse.ArgumentParser(description="Register enables, load rates and clock gating.")
    parser.add_argument("layout_dir")
    parser.add_argument("signoff_dir")
    parser.add_argument("--out", default=None, help="folder for registers.tsv")
    args = parser.parse_args()

    rates = read_activity(args.signoff_dir)
    clock_rate = rates[CLOCK_PORT]
    library = Library(signoff_libraries(args.signoff_dir))
    netlist = Netlist(Path(args.layout_dir) / "ovd.v", library)

    rows = []
    for name in sorted(netlist.cells):
        if not netlist.is_register(name):
            continue
        unit = unit_of_register(name)
        if unit is None:
            continue
        toggles = rates.get(f"{name}.QN")
        if toggles is None:
            raise SystemExit(f"no QN toggle rate for register {name}")
        clock_toggles = rates.get(f"{name}.CLK")
        gate = clock_gate(netlist, name)
        enabled = "$_DFFE_" in name or "$_SDFFE_" in name or "$_DFFSRE_" in name
        rows.append((unit, name, enabled, gate, toggles / clock_rate,
                     None if clock_toggles is None else clock_toggles / clock_rate))
    if not rows:
        raise SystemExit("no register found in any unit")

    spares = sum(1 for name in netlist.cells if netlist.is_register(name) and unit_of_register(name) is None)
    gates = defaultdict(int)
    for row in rows:
        if row[3]:
            gates[row[3]] += 1

    print(f"Core clock toggle rate {clock_rate:.6g} /s ({clock_rate / 2e9:.4f} GHz); "
          f"{len(rows)} unit registers, {spares} spare registers left out")
    header = (f"{'unit':16s}{'registers':>10s}{'enable':>8s}{'gated':>7s}{'mean':>8s}"
              f"{'<5%':>8s}{'<20%':>8s}{'en. ungated':>12s}{'its mean':>9s}{'its <5%':>9s}")
    print(header)
    units = defaultdict(list)
    for row in rows:
        units[row[0]].append(row)
    summary = []
    for unit in sorted(units, key=lambda key: -len(units[key])) + ["all"]:
        members = rows if unit == "all" else units[unit]
        count = len(members)
        enabled = sum(1 for row in members if row[2])
        gated = sum(1 for row in members if row[3])
        mean = sum(row[4] for row in members) / count
        rare = [sum(1 for row in members if row[4] < limit) / count for limit in RARE]
        candidates = [row for row in members if row[2] and not row[3]]
        candidate_mean = sum(row[4] for row in candidates) / len(candidates) if candidates else 0.0
        candidate_rare = (sum(1 for row in candidates if row[4] < RARE[0]) / len(candidates)
                          if candidates else 0.0)
        summary.append((unit, count, enabled, gated, mean, *rare, len(candidates), candidate_mean, candidate_rare))
        print(f"{unit:16s}{count:10d}{enabled:8d}{gated:7d}{100 * mean:7.2f}%"
              f"{100 * rare[0]:7.1f}%{100 * rare[1]:7.1f}%{len(candidates):12d}"
              f"{100 * candidate_mean:8.2f}%{100 * candidate_rare:8.1f}%")
    print()
    print("Clock gates and the registers behind them")
    for gate, count in sorted(gates.items()):
        print(f"  {gate:40s}{count:6d}")

    power_table = Path(args.signoff_dir) / "power" / "instances.tsv"
    with open(power_table) as handle:
        power = {row["instance"]: float(row["total_w"]) for row in csv.DictReader(handle, delimiter="\t")}
    missing = [row[1] for row in rows if row[1] not in power]
    if missing:
        raise SystemExit(f"{power_table}: no row for register {missing[0]}")
    print()
    print(f"Register power at SS from {power_table}")
    print(f"{'class':34s}{'registers':>10s}{'mW':>9s}{'uW each':>9s}")
    classes = (("enable, no clock gate", lambda row: row[2] and not row[3]),
               ("  of which change in under 5%", lambda row: row[2] and not row[3] and row[4] < RARE[0]),
               ("no enable, no clock gate", lambda row: not row[2] and not row[3]),
               ("behind an enable clock gate", lambda row: row[3] and "divider" not in row[3]),
               ("behind the divider's gate", lambda row: row[3] and "divider" in row[3]))
    for label, test in classes:
        members = [power[row[1]] for row in rows if test(row)]
        if members:
            print(f"{label:34s}{len(members):10d}{sum(members) * 1e3:9.3f}{sum(members) / len(members) * 1e6:9.3f}")

    mismatched = [row for row in rows
                  if row[5] is not None and (row[3] is None) != (row[5] > 0.99)]
    print(f"registers whose CLK toggle rate disagrees with the traced gating: {len(mismatched)}")

    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        with open(out / "registers.tsv", "w") as handle:
            handle.write("unit\tregister\tenable\tgate\tchanges_per_cycle\tclock_per_cycle\n")
            for unit, name, enabled, gate, changes, clock in rows:
                handle.write(f"{unit}\t{name}\t{int(enabled)}\t{gate or ''}\t{changes:.6g}\t"
                             f"{'' if clock is None else f'{clock:.6g}'}\n")
        with open(out / "registers_units.tsv", "w") as handle:
            handle.write("unit\tregisters\tenable\tgated\tmean\tunder_5\tunder_20\t"
                         "enabled_ungated\tits_mean\tits_under_5\n")
            for line in summary:
                handle.write("\t".join(str(value) if isinstance(value, (int, str)) else f"{value:.5f}"
                                       for value in line) + "\n")


if __name__ == "__main__":
    main()
