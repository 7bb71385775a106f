#!/usr/bin/env python3
# ==========================================================================
# hold_buffers.py    Hold buffers by group and hold slack before repair
# ==========================================================================
#
# Usage: hold_buffers.py LAYOUT_DIR SIGNOFF_DIR --out DIR [--margin PS] [--reuse]
# OpenSTA times the final netlist at FF with sign-off's FF.spef and
# effective.sdc and names the worst hold path through every hold buffer.
# OpenROAD then takes the buffers out of the finished DEF, estimates the
# wires from placement and times hold at FF with and without the derates.

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import port_family, unit_of_register  # noqa: E402
from timer_inputs import UNCERTAINTY_NS, Inputs, read_table, run_timer, signoff_hold_slacks  # noqa: E402

STA = ["sta", "-no_init", "-exit"]
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit"]


def group_of(point):
    if point in ("", "-"):
        return "-"
    if "/" not in point:
        return port_family(point)
    instance = point.rsplit("/", 1)[0]
    return unit_of_register(instance) or instance


def pin_class(point):
    pin = point.rsplit("/", 1)[-1] if "/" in point else "port"
    if pin in ("D", "SI", "port"):
        return pin
    return "SRAM " + pin.split("[")[0]


def path_kind(startpoint, endpoint):
    pin = pin_class(endpoint)
    if pin == "SI":
        return "scan input (SI)"
    if pin.startswith("SRAM"):
        return "SRAM input"
    return "D from a port" if "/" not in startpoint else "D from a register"


def hold_buffer_names(netlist):
    names = []
    with open(netlist) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0].startswith(("BUF", "HB")) and fields[1].startswith("hold"):
                names.append(fields[1])
    if not names:
        raise SystemExit(f"no hold buffer found in {netlist}")
    return names


def components(derated, plain):
    """Split one endpoint's hold slack (ns) into skew, OCV, hold time and data delay."""
    port_start = "/" not in derated["startpoint"]
    source = float(plain["reference_arrival"] if port_start else plain["launch_arrival"])
    target = float(plain["target_latency"])
    hold = float(plain["library_hold"])
    required = float(plain["required"])
    crpr = target + UNCERTAINTY_NS + hold - required
    skew = source - target + crpr
    data = float(plain["arrival"]) - source
    slack_plain = float(plain["slack"])
    slack = float(derated["slack"])
    check = skew + data - hold - UNCERTAINTY_NS - slack_plain
    return {"skew": skew, "ocv": slack - slack_plain, "hold": hold, "data": data, "slack": slack,
            "crpr": crpr, "closure": check}


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by group and hold slack before repair.")
    parser.add_argument("layout_dir")
    parser.add_argument("signoff_dir")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=20.0, help="the repair's hold margin, ps")
    parser.add_argument("--reuse", action="store_true", help="read the timer tables of an earlier run")
    args = parser.parse_args()

    inputs = Inputs(args.layout_dir, args.signoff_dir, args.out)
    out = inputs.out
    buffers = hold_buffer_names(inputs.netlist)
    buffer_list = out / "hold_buffers.txt"
    buffer_list.write_text("\n".join(buffers) + "\n")

    paths_file = out / "hold_paths.tsv"
    before_dir = out / "before"
    before_dir.mkdir(exist_ok=True)
    if not (args.reuse and paths_file.is_file()):
        run_timer(STA, "hold_paths.tcl", out / "hold_paths.log",
                  inputs.environment(DIAG_OUT=paths_file, DIAG_BUFFERS=buffer_list))
    if not (args.reuse and (before_dir / "before_plain.tsv").is_file()):
        run_timer(OPENROAD, "hold_before.tcl", out / "hold_before.log",
                  inputs.environment(DIAG_OUT_DIR=before_dir, DIAG_BUFFERS=buffer_list))

    # ----------------------------------------------------------------------
    # Buffers by launching and capturing group
    # ----------------------------------------------------------------------

    paths = read_table(paths_file)
    if len(paths) != len(buffers):
        raise SystemExit(f"{paths_file}: {len(paths)} rows for {len(buffers)} buffers")
    unmatched = [row["buffer"] for row in paths if row["endpoint"] == "-"]
    pairs = Counter((group_of(row["startpoint"]), group_of(row["endpoint"])) for row in paths)
    pins = Counter(pin_class(row["endpoint"]) for row in paths)
    pair_pins = defaultdict(Counter)
    for row in paths:
        pair_pins[(group_of(row["startpoint"]), group_of(row["endpoint"]))][pin_class(row["endpoint"])] += 1
    print(f"{len(buffers)} hold buffers; {len(unmatched)} with no func hold path at FF")
    print("Endpoint pin of the worst path through each buffer: "
          + ", ".join(f"{pin} {count}" for pin, count in pins.most_common()))
    print()

    # ----------------------------------------------------------------------
    # Slack before repair
    # ----------------------------------------------------------------------

    derated = {row["endpoint"]: row for row in read_table(before_dir / "before_derated.tsv")}
    plain = {row["endpoint"]: row for row in read_table(before_dir / "before_plain.tsv")}
    margin = args.margin / 1000.0
    short = defaultdict(list)
    kinds = defaultdict(list)
    for endpoint, row in derated.items():
        if float(row["slack"]) >= margin:
            continue
        if endpoint not in plain:
            raise SystemExit(f"endpoint {endpoint} is under the margin with OCV and missing without it")
        parts = components(row, plain[endpoint])
        if abs(parts["closure"]) > 1e-4:
            raise SystemExit(f"components of {endpoint} do not add up ({parts['closure'] * 1e3:.3f} ps)")
        short[(group_of(row["startpoint"]), group_of(endpoint))].append((parts, endpoint))
        kinds[path_kind(row["startpoint"], endpoint)].append(parts)

    header = (f"{'launch':16s}{'capture':16s}{'buffers':>8s}{'SI':>6s}{'short':>7s}{'slack':>8s}"
              f"{'skew':>8s}{'OCV':>8s}{'unc.':>7s}{'hold':>7s}{'data':>8s}{'margin':>8s}  worst endpoint")
    print(f"Before repair (placement wire estimates), worst endpoint of each group, ps; "
          f"short = endpoints under the {args.margin:g} ps margin")
    print(header)
    lines = []
    for pair in sorted(set(pairs) | set(short), key=lambda key: (-pairs.get(key, 0), -len(short.get(key, ())), key)):
        members = short.get(pair, [])
        si = pair_pins[pair].get("SI", 0)
        if members:
            parts, endpoint = min(members, key=lambda item: item[0]["slack"])
            line = (f"{pair[0]:16s}{pair[1]:16s}{pairs.get(pair, 0):8d}{si:6d}{len(members):7d}"
                    f"{parts['slack'] * 1e3:8.1f}{parts['skew'] * 1e3:8.1f}{parts['ocv'] * 1e3:8.1f}"
                    f"{-UNCERTAINTY_NS * 1e3:7.1f}{-parts['hold'] * 1e3:7.1f}{parts['data'] * 1e3:8.1f}"
                    f"{args.margin:8.1f}  {endpoint}")
        else:
            line = f"{pair[0]:16s}{pair[1]:16s}{pairs.get(pair, 0):8d}{si:6d}{0:7d}"
        lines.append(line)
        print(line)
    total_short = sum(len(members) for members in short.values())
    print(f"endpoints under the margin before repair: {total_short} of {len(derated)} timed under 100 ps")

    print()
    print("Endpoints under the margin before repair by kind, mean of each part, ps")
    print(f"{'kind':18s}{'buffers':>8s}{'short':>7s}{'slack':>8s}{'skew':>8s}{'OCV':>8s}{'unc.':>7s}{'hold':>7s}{'data':>8s}")
    buffer_kinds = Counter(path_kind(row["startpoint"], row["endpoint"]) for row in paths)
    for kind in sorted(set(kinds) | set(buffer_kinds)):
        members = kinds.get(kind, [])
        if not members:
            print(f"{kind:18s}{buffer_kinds.get(kind, 0):8d}{0:7d}")
            continue
        mean = {key: 1e3 * sum(parts[key] for parts in members) / len(members) for key in members[0]}
        print(f"{kind:18s}{buffer_kinds.get(kind, 0):8d}{len(members):7d}{mean['slack']:8.1f}{mean['skew']:8.1f}"
              f"{mean['ocv']:8.1f}{-UNCERTAINTY_NS * 1e3:7.1f}{-mean['hold']:7.1f}{mean['data']:8.1f}")

    with open(out / "hold_groups.txt", "w") as handle:
        handle.write(header + "\n" + "\n".join(lines) + "\n")

    # ----------------------------------------------------------------------
    # Estimates against sign-off on the finished layout
    # ----------------------------------------------------------------------

    estimate = {row["endpoint"]: float(row["slack"]) for row in read_table(before_dir / "estimate_finished.tsv")}
    signoff = signoff_hold_slacks(inputs.signoff_slacks)
    common = [endpoint for endpoint in estimate if endpoint in signoff]
    differences = sorted((estimate[endpoint] - signoff[endpoint][0]) * 1e3 for endpoint in common)
    if not differences:
        raise SystemExit("no endpoint in both the estimate and sign-off's table")
    mean = sum(differences) / len(differences)
    print(f"wire estimates against sign-off on the finished layout, {len(differences)} endpoints: "
          f"mean {mean:+.1f} ps, range {differences[0]:+.1f} to {differences[-1]:+.1f} ps")


if __name__ == "__main__":
    main()
