#!/usr/bin/env python3
# ==========================================================================
# eco_report.py    Report of the ECO stage, before against after
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

KINDS = ("setup", "hold", "slew", "capacitance")


def fail(message):
    print(f"eco_report: FAIL: {message}")
    sys.exit(1)


def def_section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"{path}: no {name} section")
    statements = {}
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"{path}: unread {name} entry '{statement[:80]}'")
        fields = statement[2:].split(" ", 1)
        statements[fields[0]] = fields[1] if len(fields) > 1 else ""
    if len(statements) != int(match.group(1)):
        fail(f"{path}: {name} gives {match.group(1)} entries, {len(statements)} read")
    return statements


def read_def(path):
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    cells = {}
    for name, body in def_section(text, "COMPONENTS", path).items():
        match = re.match(r"(\S+)(?: .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", body)
        if not match:
            fail(f"{path}: unread component {name}")
        cells[name] = (match.group(1), match.group(3), match.group(4), match.group(5))
    nets = {}
    for name, body in def_section(text, "NETS", path).items():
        connections, _, routing = body.partition("+ ROUTED")
        nets[name] = (" ".join(sorted(re.findall(r"\( \S+ \S+ \)", connections))), routing)
    return cells, nets


def read_figures(path, corner, modes):
    if not path.is_file():
        fail(f"missing {path}")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[0] not in KINDS or fields[2] != corner:
            fail(f"{path}: unread line '{line}'")
        kind, mode, _, worst, count = fields
        figures[(kind, mode)] = (None if worst == "-" else float(worst), int(count))
    expected = 2 + 2 * len(modes)
    if len(figures) != expected:
        fail(f"{path}: {len(figures)} figures, {expected} expected")
    return figures


def figure_file(eco_dir, stage, corner, mode):
    """Timing of both modes shares a file; a mode timed alone has its own."""
    if mode == "both":
        return eco_dir / f"{stage}_{corner}.txt", ("func", "shift")
    return eco_dir / f"{stage}_{corner}_{mode}.txt", (mode,)


def read_steps(text):
    timed = []
    rounds = []
    for step in text.split():
        fields = step.split(":")
        if fields[0] == "time" and len(fields) == 4:
            timed.append(tuple(fields[1:]))
        elif fields[0] == "repair" and len(fields) == 7:
            rounds.append(tuple(fields[1:]))
        else:
            fail(f"unread ECO step '{step}'")
    if not rounds:
        fail("the ECO plan has no repair round")
    return timed, rounds


def read_margins(path):
    if not path.is_file():
        fail(f"missing {path}")
    margins = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("setup", "hold"):
            fail(f"{path}: unread line '{line}'")
        margins[fields[0]] = float(fields[1])
    if set(margins) != {"setup", "hold"}:
        fail(f"{path}: setup and hold margins expected")
    return margins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", type=Path, required=True)
    parser.add_argument("--steps", required=True, help="the block's ECO plan, as make gives it")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    timed, rounds = read_steps(args.steps)
    eco_dir = args.layout / "reports" / "eco"

    before_cells, before_nets = read_def(args.layout / "route.def")
    after_cells, after_nets = read_def(args.layout / "eco.def")

    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    common = set(before_cells) & set(after_cells)
    resized = sorted(name for name in common if before_cells[name][0] != after_cells[name][0])
    moved = sorted(name for name in common if before_cells[name][1:] != after_cells[name][1:])
    rewired = sorted(name for name in after_nets
                     if name not in before_nets or before_nets[name][0] != after_nets[name][0])
    rerouted = sorted(name for name in after_nets
                      if name not in before_nets or before_nets[name][1] != after_nets[name][1])

    lines = ["ECO stage: routed database (route) against the ECO's result (eco)", ""]
    margins = read_margins(eco_dir / "margins.txt")
    lines.append(f"margins: setup {margins['setup']:g} ps, hold {margins['hold']:g} ps")
    lines.append("")
    lines.append(f"{'figure':<28}{'route':>12}{'eco':>12}")
    misses_after = []

    # Setup at SS, hold at every corner at which the plan times it, slew
    # and load everywhere
    final = [(corner, mode) for stage, corner, mode in timed if stage == "eco"]
    if not final:
        fail("the ECO plan does not time its result")
    for corner, mode in final:
        if (("route", corner, mode)) not in timed:
            fail(f"the ECO plan times the result at {corner} {mode} but not the routed database")
        before_path, modes = figure_file(eco_dir, "route", corner, mode)
        after_path, _ = figure_file(eco_dir, "eco", corner, mode)
        before = read_figures(before_path, corner, modes)
        after = read_figures(after_path, corner, modes)
        # Release 3.0's plan repairs hold at FF alone, so its report judges
        # setup at SS and hold at FF only.
        if mode == "both":
            kinds = ("setup", "slew", "capacitance") if corner == "ss" else ("hold", "slew", "capacitance")
        else:
            kinds = ("setup", "hold", "slew", "capacitance") if corner == "ss" else ("hold", "slew", "capacitance")
        for kind, figure_mode in sorted(before):
            if kind not in kinds:
                continue
            worst_before, count_before = before[(kind, figure_mode)]
            worst_after, count_after = after[(kind, figure_mode)]
            if worst_before is not None:
                label = f"{kind} {figure_mode} {corner.upper()} worst (ps)"
                lines.append(f"{label:<28}{worst_before:>12.2f}{worst_after:>12.2f}")
            label = f"{kind} {figure_mode} {corner.upper()} misses"
            lines.append(f"{label:<28}{count_before:>12}{count_after:>12}")
            if count_after:
                misses_after.append(label)
    lines.append("")
    lines.append(f"{'cells added':<28}{len(added):>12}")
    lines.append(f"{'cells removed':<28}{len(removed):>12}")
    lines.append(f"{'cells resized':<28}{len(resized):>12}")
    lines.append(f"{'cells moved':<28}{len(moved):>12}")
    lines.append(f"{'nets with new connections':<28}{len(rewired):>12}")
    lines.append(f"{'nets rerouted':<28}{len(rerouted):>12}")
    masters = {}
    for name in added:
        masters[after_cells[name][0]] = masters.get(after_cells[name][0], 0) + 1
    for master, count in sorted(masters.items()):
        lines.append(f"  added {master:<24}{count:>8}")
    if not (added or removed or resized or moved or rewired or rerouted):
        lines.append("")
        lines.append("The ECO stage changed nothing: no miss at the margins and no change listed.")
    lines.append("")
    lines.append(f"{'round':<14}{'corner':>7}{'mode':>6}{'worst':>9}{'misses':>8}{'added':>7}{'removed':>8}"
                 f"{'resized':>8}{'moved':>7}{'nets':>7}")
    for name, corners, mode, kind, start, _ in rounds:
        corner = corners.split("+")[0]
        path, modes = figure_file(eco_dir, start, corner, mode)
        figures = read_figures(path, corner, modes)
        found = sum(count for (figure, _), (_, count) in figures.items()
                    if figure in (kind, "slew", "capacitance"))
        worst = min(value for (figure, _), (value, _) in figures.items() if figure == kind)
        path = eco_dir / f"{name}_changes.txt"
        if not path.is_file():
            fail(f"missing {path}")
        counts = {}
        for line in path.read_text().splitlines():
            match = re.fullmatch(r"(cells added|cells removed|cells resized|cells moved|nets changed) (\d+)", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
        if len(counts) != 5:
            fail(f"{path}: counts missing")
        lines.append(f"{name:<14}{corner.upper():>7}{mode:>6}{worst:>9.2f}{found:>8}" + "".join(
            f"{counts[key]:>{width}}" for key, width in (
                ("cells added", 7), ("cells removed", 8), ("cells resized", 8), ("cells moved", 7),
                ("nets changed", 7))))
    lines.append("")
    lines.append("A round repairs the misses found by the timing of the database before it, at its corner")
    lines.append("and in its mode (both: the two modes in one session). Misses are counted for each mode,")
    lines.append("so an endpoint that misses in both counts twice.")
    lines.append("")
    if misses_after:
        lines.append("FAIL: misses after the ECO: " + ", ".join(misses_after))
    else:
        lines.append("PASS: no miss at the margins after the ECO")

    report = "\n".join(lines) + "\n"
    args.output.write_text(report)
    print(report, end="")
    return 1 if misses_after else 0


if __name__ == "__main__":
    sys.exit(main())
