#!/usr/bin/env python3
# ==========================================================================
# hold_correlation.py    Router hold slack against sign-off, by endpoint
# ==========================================================================
#
# Usage: hold_correlation.py LAYOUT_DIR SIGNOFF_DIR --out DIR [--timer CMD]
#        [--extract-options OPTS] [--worst N] [--reuse]
# The timer extracts finish.def with the kit's rcx_patterns.rules, as the
# ECO stage does, and times hold at FF with sign-off's effective.sdc. The
# slacks are compared with sign-off's own (timing/func/FF/sta.tsv).

import argparse
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timer_inputs import Inputs, read_table, run_timer, signoff_hold_slacks  # noqa: E402


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(fraction * (len(ordered) - 1)))))
    return ordered[index]


def describe(label, differences):
    mean = sum(differences) / len(differences)
    print(f"{label:34s}{len(differences):8d}{mean:+9.2f}{min(differences):+9.2f}{max(differences):+9.2f}"
          f"{percentile(differences, 0.01):+9.2f}{percentile(differences, 0.99):+9.2f}")
    return {"count": len(differences), "mean": mean, "low": min(differences), "high": max(differences),
            "p1": percentile(differences, 0.01), "p99": percentile(differences, 0.99)}


def main():
    parser = argparse.ArgumentParser(description="Router hold slack against sign-off, endpoint by endpoint.")
    parser.add_argument("layout_dir")
    parser.add_argument("signoff_dir")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", default="openroad -no_init -no_splash -threads 4 -exit",
                        help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--extract-options", default="", help="extra options of extract_parasitics")
    parser.add_argument("--worst", type=int, default=200)
    parser.add_argument("--reuse", action="store_true")
    args = parser.parse_args()

    inputs = Inputs(args.layout_dir, args.signoff_dir, args.out)
    timer_name = Path(shlex.split(args.timer)[0]).name
    table = inputs.out / f"flow_hold_{timer_name}.tsv"
    if not (args.reuse and table.is_file()):
        run_timer(shlex.split(args.timer), "flow_hold.tcl", inputs.out / f"flow_hold_{timer_name}.log",
                  inputs.environment(DIAG_OUT=table, DIAG_EXTRACT_OPTIONS=args.extract_options))

    flow = {row["endpoint"]: float(row["slack"]) for row in read_table(table)}
    signoff = {endpoint: slack for endpoint, (slack, _start) in
               signoff_hold_slacks(inputs.signoff_slacks).items()}
    common = [endpoint for endpoint in signoff if endpoint in flow]
    if len(common) < 0.95 * len(signoff):
        raise SystemExit(f"only {len(common)} of {len(signoff)} sign-off endpoints timed by {timer_name}")

    worst_flow = sorted(common, key=lambda endpoint: flow[endpoint])[:args.worst]
    worst_signoff = sorted(common, key=lambda endpoint: signoff[endpoint])[:args.worst]
    print(f"{timer_name} extraction against sign-off, hold at FF, difference = router - sign-off (ps)")
    print(f"{'set':34s}{'count':>8s}{'mean':>9s}{'low':>9s}{'high':>9s}{'1%':>9s}{'99%':>9s}")
    summary = {}
    for label, endpoints in (("every endpoint", common),
                             (f"worst {args.worst} by the router", worst_flow),
                             (f"worst {args.worst} by sign-off", worst_signoff),
                             ("union of both worst sets", sorted(set(worst_flow) | set(worst_signoff)))):
        summary[label] = describe(label, [(flow[endpoint] - signoff[endpoint]) * 1e3 for endpoint in endpoints])
    print(f"worst hold slack: router {min(flow.values()) * 1e3:.2f} ps, "
          f"sign-off {min(signoff.values()) * 1e3:.2f} ps")
    optimistic = sorted(common, key=lambda endpoint: signoff[endpoint] - flow[endpoint])[:5]
    print("most optimistic router endpoints (router, sign-off, ps):")
    for endpoint in optimistic:
        print(f"  {endpoint:56s}{flow[endpoint] * 1e3:8.2f}{signoff[endpoint] * 1e3:8.2f}")

    with open(inputs.out / f"hold_correlation_{timer_name}.tsv", "w") as handle:
        handle.write("endpoint\trouter_ns\tsignoff_ns\n")
        for endpoint in common:
            handle.write(f"{endpoint}\t{flow[endpoint]:.6f}\t{signoff[endpoint]:.6f}\n")


if __name__ == "__main__":
    main()
