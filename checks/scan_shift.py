#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py    Chain table and netlist copy for the shift test
# ==========================================================================

import argparse
import os
import re
import sys

# The kit's cell models exist for RVT only. The other flavours share their
# logic, so the netlist copy names the RVT cell in their place.
FLAVOR = re.compile(r"\b(\w+_ASAP7_75t)_(L|SL|SRAM)\b")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SPARE_PREFIX = "spare_"


def fail(message):
    print(f"check-scan: FAIL: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Chain record
# --------------------------------------------------------------------------

def read_chains(path, count):
    """Instances in shift order and the inversion of every chain.

    Each flop is a line "chain position instance", and each chain closes
    with a comment "# chain N length L true" (or "inverting").
    """
    chains = {}
    summaries = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if len(fields) > 1 and fields[1] == "chain" and fields[2:3] != ["position"]:
                    if (len(fields) != 6 or fields[3] != "length" or fields[5] not in ("true", "inverting")
                            or not fields[2].isdigit() or not fields[4].isdigit()):
                        fail(f"{path}:{number}: chain summary not understood: {line.strip()}")
                    summaries[int(fields[2])] = (int(fields[4]), 1 if fields[5] == "inverting" else 0)
                continue
            if len(fields) != 3:
                fail(f"{path}:{number}: expected chain, position, instance")
            try:
                chain, position = int(fields[0]), int(fields[1])
            except ValueError:
                fail(f"{path}:{number}: not a number in: {line.strip()}")
            entries = chains.setdefault(chain, [])
            if position != len(entries) + 1:
                fail(f"{path}:{number}: chain {chain} position {position} follows {len(entries)}")
            # DEF escapes the brackets of bus bits, Verilog does not.
            entries.append(fields[2].replace("\\", ""))
    if sorted(chains) != list(range(count)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {count - 1}")
    parities = {}
    for chain, entries in chains.items():
        if chain not in summaries:
            fail(f"{path}: chain {chain} has no summary line")
        length, parity = summaries[chain]
        if length != len(entries):
            fail(f"{path}: chain {chain} summary gives {length} flops, {len(entries)} listed")
        parities[chain] = parity
    return chains, parities


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def scan_flops(path):
    """Scan flop instances of a flat netlist, by name, with their pin nets."""
    flops = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    current = None
    with handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1).startswith("SDF"):
                current = match.group(2).lstrip("\\")
                flops[current] = {}
            if current is not None:
                for pin, net in CONNECTION.findall(line):
                    flops[current][pin] = net.lstrip("\\")
                if line.rstrip().endswith(";"):
                    current = None
    return flops


def check_spares(spares, flops, recorded):
    """Spare flops stay off the chains, in the record and in the netlist."""
    on_record = sorted(spares & recorded)
    if on_record:
        fail(f"{len(on_record)} spare flops are on a chain, {on_record[0]} among them")
    outputs = {pins.get("QN"): name for name, pins in flops.items() if pins.get("QN")}
    scan_inputs = {pins.get("SI") for name, pins in flops.items() if name not in spares}
    for name in sorted(spares):
        pins = flops[name]
        source = pins.get("SI", "")
        if source in outputs or source.startswith("scan_in"):
            fail(f"spare flop {name} shifts in from {outputs.get(source, source)}")
        if pins.get("QN") and pins["QN"] in scan_inputs:
            fail(f"spare flop {name} drives a scan input")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain record of the layout")
    parser.add_argument("--netlist", required=True, help="stitched flat netlist")
    parser.add_argument("--out", required=True, help="folder for the table and netlist copy")
    parser.add_argument("--count", type=int, default=16, help="number of chains")
    args = parser.parse_args()

    chains, parities = read_chains(args.chains, args.count)
    flops = scan_flops(args.netlist)
    if not flops:
        fail(f"{args.netlist}: no scan flops")
    spares = {name for name in flops if name.startswith(SPARE_PREFIX)}

    recorded = set()
    for chain, entries in chains.items():
        for instance in entries:
            if instance not in flops:
                fail(f"chain {chain}: {instance} is not a scan flop of the netlist")
            if instance in recorded:
                fail(f"chain {chain}: {instance} is recorded twice")
            recorded.add(instance)
    check_spares(spares, flops, recorded)
    unchained = [name for name in flops if name not in recorded and name not in spares]
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, {unchained[0]} among them")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.txt"), "w") as table:
        for chain in range(args.count):
            table.write(f"{chain} {len(chains[chain])} {parities[chain]}\n")
    with open(args.netlist) as source, open(os.path.join(args.out, "netlist.v"), "w") as copy:
        for line in source:
            copy.write(FLAVOR.sub(r"\1_R", line))

    lengths = sorted(len(entries) for entries in chains.values())
    print(f"scan_shift: {len(recorded)} flops in {args.count} chains of {lengths[0]} to {lengths[-1]},"
          f" {len(spares)} spare flops off the chains")


if __name__ == "__main__":
    main()
