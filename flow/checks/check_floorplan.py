#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py    Floorplan and scan rules on a placed DEF
# ==========================================================================

import argparse
import math
import os
import re
import sys

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

HALO_PAIRS = (("west_rx", "east_tx"), ("west_tx", "east_rx"))
NORTH_PREFIXES = ("feat_", "s_axi_", "clk", "rst_n", "axi_phase",
                  "test_mode", "scan_en", "scan_in")
SOUTH_PREFIXES = ("rec_", "scan_out")
HALO_LAYERS = {"M4", "M6"}
EDGE_LAYERS = {"M5", "M7"}
SIGNAL_LAYERS = ("M2", "M7")
CHAIN_COUNT = 16
ASPECT = 3.5
BAND_NAMES = ("north", "slab", "compute", "south")
BAND_TOLERANCE = 0.01
ROW_HEIGHT = 0.27
SPARE_PREFIX = "spare_"


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
                elif pin and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT":
                    macros[name]["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "special_layers": set(),
              "wire_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, y / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "x": int(x) / units, "y": int(y) / units, "orient": orient}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        if name and layer and place:
            design["pins"][name.group(1).replace("\\", "")] = {
                "layer": layer.group(1), "x": int(place.group(2)) / units,
                "y": int(place.group(3)) / units, "special": special}

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        # A statement with a second point or a patch is wire. A single point
        # with a via only lands on a pin of that layer.
        design["wire_layers"] = set(re.findall(
            r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:TAPER\w*\s+)?\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s+(?:\(|RECT)",
            section.group(1)))
    return design


def read_macro_set(path):
    """Slab bank master, bank count and weight master of a block's settings."""
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "set":
                values[words[1]] = words[2]
    missing = [name for name in ("bank_master", "bank_count", "weight_master") if name not in values]
    if missing:
        sys.exit(f"check_floorplan: {path} sets no {', '.join(missing)}")
    return values["bank_master"], int(values["bank_count"]), values["weight_master"]


def read_record(path):
    """Values, band lines and unparsed lines of the floorplan's outline record."""
    record = {}
    bands = []
    unparsed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0].startswith("band_") and words[0] != "band_density_max":
                    if len(words) != 3:
                        raise ValueError(words[0])
                    bands.append((words[0][len("band_"):], float(words[1]), float(words[2])))
                elif len(words) == 2:
                    record[words[0]] = float(words[1])
                else:
                    raise ValueError(words[0])
            except ValueError:
                unparsed.append(f"line {number} '{line.strip()}'")
    return record, bands, unparsed


def band_plan(band_lines, core_y0, core_y1):
    """Bands by name, north to south, and the ways in which they fail to tile the rows."""
    faults = []
    bands = {}
    for name, bottom, top in sorted(band_lines, key=lambda band: -band[2]):
        if name in bands:
            faults.append(f"{name} given twice")
            continue
        bands[name] = (bottom, top)
    if not bands:
        return bands, ["no band lines in the outline record"]
    if tuple(bands) != BAND_NAMES:
        faults.append(f"bands {' '.join(bands)} from the top, expected {' '.join(BAND_NAMES)}")

    # Walk up from the lowest row
    edge = core_y0
    below = "bottom row"
    for name, (bottom, top) in reversed(list(bands.items())):
        if top - bottom < BAND_TOLERANCE:
            faults.append(f"{name} {bottom:.2f} to {top:.2f} has no height")
        if bottom > edge + BAND_TOLERANCE:
            faults.append(f"gap of {bottom - edge:.2f} um from {below} to {name}")
        elif bottom < edge - BAND_TOLERANCE:
            faults.append(f"{name} overlaps {below} by {edge - bottom:.2f} um")
        edge = top
        below = name
    if abs(edge - core_y1) > BAND_TOLERANCE:
        faults.append(f"{below} ends at {edge:.2f}, rows end at {core_y1:.2f}")
    return bands, faults


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, instance = line.split()[:3]
            chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", "")))
    return chains


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, macros):
    """Side of the placed macro that its signal pins face."""
    width, _ = macros[component["master"]]["size"]
    centres = []
    for pin in macros[component["master"]]["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, _, x1, _ in pin["rects"]:
            centres.append((x0 + x1) / 2)
    if not centres:
        return None
    mean = sum(centres) / len(centres)
    side = "west" if mean < width / 2 else "east"
    if component["orient"] in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# --------------------------------------------------------------------------
# Rules
# --------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failures += 1


def check(args, report):
    platform = args.platform
    lefs = [os.path.join(platform, "lef", name) for name in sorted(os.listdir(os.path.join(platform, "lef")))
            if name.endswith(".lef") and ("28_" in name or name.startswith("fakeram"))]
    macros = read_lef_macros(lefs)
    design = read_def(args.def_file)
    record, band_lines, unparsed = read_record(args.outline)
    bank_master, bank_count, weight_master = read_macro_set(args.macros)

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0
    core_x0 = min(row[0] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_y1 = max(row[3] for row in design["rows"]) + ROW_HEIGHT
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Outline
    aspect = die_height / die_width
    report.rule("aspect", abs(aspect - ASPECT) < 0.01 and die_height > die_width,
                f"die {die_width:.3f} x {die_height:.3f} um, {aspect:.3f}:1, long edges west and east")

    start = (record["cell_area_um2"] + record["macro_area_um2"]) / core_area
    target = record["target_utilization"]
    if record.get("frozen", 0):
        report.rule("utilization", True, f"outline frozen, start {100 * start:.1f}%")
    else:
        report.rule("utilization", abs(start - target) < 0.01,
                    f"start {100 * start:.1f}% of {core_area:.0f} um2 core, target {100 * target:.0f}%")
    if unparsed:
        report.rule("outline record", False, f"{len(unparsed)} unread, {', '.join(unparsed[:3])}")

    components = design["components"]
    placed_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                      for c in components.values()
                      if c["master"] in macros and not c["master"].startswith(("FILLER", "DECAP")))
    report.rule("placed utilization", True, f"{100 * placed_area / core_area:.1f}% with taps, buffers and scan")

    # Macros
    banks = {n: c for n, c in components.items() if c["master"] == bank_master}
    weights = {n: c for n, c in components.items() if c["master"] == weight_master}
    others = sorted({c["master"] for c in components.values()
                     if c["master"] in macros and macros[c["master"]]["class"] == "BLOCK"}
                    - {bank_master, weight_master})
    report.rule("macro count", len(banks) == bank_count and len(weights) == 1 and not others,
                f"{len(banks)} slab banks of {bank_master} against {bank_count}, {len(weights)} weight SRAM"
                + (f", other macros {', '.join(others)}" if others else ""))

    # Bands as the floorplan recorded them
    bands, faults = band_plan(band_lines, core_y0, core_y1)
    report.rule("band plan", not faults,
                "; ".join(faults) if faults else
                ", ".join(f"{band} {low:.2f} to {high:.2f}" for band, (low, high) in bands.items())
                + f" um over rows {core_y0:.2f} to {core_y1:.2f}")
    slab = bands.get("slab")
    compute = bands.get("compute")

    bound = record.get("band_density_max")
    if bound is None:
        bound_text = "no band_density_max in the outline record"
    elif 0 < bound <= 1:
        bound_text = f"bound {100 * bound:.0f}%"
    else:
        bound_text = f"bound {bound} is not a fraction"
        bound = None

    # Band density: cells by their origin, macros by their overlap
    if not bands:
        report.rule("band density", False, "no bands to measure")
    for band, (low, high) in bands.items():
        free = (core_x1 - core_x0) * (high - low)
        cells = 0.0
        for component in components.values():
            if component["master"] not in macros or component["master"].startswith(("FILLER", "DECAP")):
                continue
            width, height = macros[component["master"]]["size"]
            if component["master"] in (bank_master, weight_master):
                free -= width * max(0.0, min(high, component["y"] + height) - max(low, component["y"]))
            elif low <= component["y"] < high:
                cells += width * height
        density = cells / free if free > 0 else 1.0
        report.rule("band density", bound is not None and density <= bound,
                    f"{band:<8} {100 * density:.1f}% of {free:.0f} um2 beside the macros, {bound_text}")

    middle = (die_x0 + die_x1) / 2
    west = sorted((n for n, c in banks.items() if c["x"] < middle), key=lambda n: -components[n]["y"])
    east = sorted((n for n, c in banks.items() if c["x"] >= middle), key=lambda n: -components[n]["y"])
    report.rule("bank columns", len(west) == bank_count // 2 and len(east) == bank_count // 2,
                f"{len(west)} west, {len(east)} east")
    for name in west:
        report.rule("bank orientation", ORIENT_NAMES[components[name]["orient"]] == "R0"
                    and pin_side(components[name], macros) == "west",
                    f"{name} {ORIENT_NAMES[components[name]['orient']]}, pins {pin_side(components[name], macros)}")
    for name in east:
        report.rule("bank orientation", ORIENT_NAMES[components[name]["orient"]] == "MY"
                    and pin_side(components[name], macros) == "east",
                    f"{name} {ORIENT_NAMES[components[name]['orient']]}, pins {pin_side(components[name], macros)}")
    for name in banks:
        box = placed_box(components[name], macros)
        if slab is None:
            report.rule("bank band", False, f"{name} y {box[1]:.2f} to {box[3]:.2f}, no slab band")
            continue
        report.rule("bank band", box[1] >= slab[0] - 0.01 and box[3] <= slab[1] + 0.01,
                    f"{name} y {box[1]:.2f} to {box[3]:.2f}, slab {slab[0]:.2f} to {slab[1]:.2f}")
    if west and east:
        channel = placed_box(components[east[0]], macros)[0] - placed_box(components[west[0]], macros)[2]
        report.rule("trunk channel", abs(channel - record["trunk_channel_um"]) < 0.1, f"{channel:.3f} um")

    for name, component in weights.items():
        box = placed_box(component, macros)
        side = pin_side(component, macros)
        report.rule("weight SRAM", side == "west" and abs(box[2] - core_x1) < 0.06 and compute is not None
                    and box[1] >= compute[0] - 0.01 and box[3] <= compute[1] + 0.01,
                    f"{name} {ORIENT_NAMES[component['orient']]}, pins {side}, east edge at {box[2]:.3f}"
                    f" (core {core_x1:.3f}), y {box[1]:.2f} to {box[3]:.2f}")

    # Keep-outs
    halo = record["macro_halo_um"]
    macro_boxes = [placed_box(c, macros) for c in list(banks.values()) + list(weights.values())]
    intruders = []
    for name, component in components.items():
        if component["master"] in (bank_master, weight_master) or component["master"] not in macros:
            continue
        box = placed_box(component, macros)
        for macro in macro_boxes:
            keep_out = (macro[0] - halo + 0.001, macro[1] - halo + 0.001,
                        macro[2] + halo - 0.001, macro[3] + halo - 0.001)
            if overlaps(box, keep_out):
                intruders.append(name)
    report.rule("keep-outs", not intruders,
                f"{len(intruders)} cells within {halo} um of a macro {' '.join(intruders[:5])}")
    for i, a in enumerate(macro_boxes):
        for b in macro_boxes[i + 1:]:
            if overlaps(a, b):
                report.rule("macro overlap", False, f"{a} and {b}")

    # Pins
    pins = {n: p for n, p in design["pins"].items() if not p["special"]}
    misplaced = []
    for name, pin in pins.items():
        if name.startswith(("west_", "east_")):
            x_edge = die_x0 if name.startswith("west_") else die_x1
            ok = (abs(pin["x"] - x_edge) < 0.5 and pin["layer"] in HALO_LAYERS
                  and slab is not None and slab[0] <= pin["y"] <= slab[1])
        elif name.startswith(SOUTH_PREFIXES):
            ok = abs(pin["y"] - die_y0) < 0.5 and pin["layer"] in EDGE_LAYERS
        elif name.startswith(NORTH_PREFIXES):
            ok = abs(pin["y"] - die_y1) < 0.5 and pin["layer"] in EDGE_LAYERS
        else:
            ok = False
        if not ok:
            misplaced.append(f"{name}({pin['layer']} {pin['x']:.2f} {pin['y']:.2f})")
    report.rule("pin sides", not misplaced, f"{len(pins)} pins, {len(misplaced)} misplaced {' '.join(misplaced[:4])}")

    unmatched = []
    pairs = 0
    for west_prefix, east_prefix in HALO_PAIRS:
        for name, pin in pins.items():
            if not name.startswith(west_prefix):
                continue
            partner = pins.get(east_prefix + name[len(west_prefix):])
            pairs += 1
            if partner is None or abs(partner["y"] - pin["y"]) > 0.0005 or partner["layer"] != pin["layer"]:
                unmatched.append(name)
    report.rule("halo mirror", pairs == 132 and not unmatched,
                f"{pairs} pairs, {len(unmatched)} off height or layer {' '.join(unmatched[:4])}")
    if "clk" in pins:
        report.rule("clock pin", abs(pins["clk"]["x"] - middle) < 0.5 and pins["clk"]["layer"] == "M7",
                    f"clk on {pins['clk']['layer']} at {pins['clk']['x']:.3f}, middle {middle:.3f}")
    else:
        report.rule("clock pin", False, "no clk pin")

    # Layers
    low, high = SIGNAL_LAYERS
    with open(args.setup) as handle:
        setting = re.search(r"^set signal_layers\s+(\S+)", handle.read(), re.M)
    report.rule("routing layers", setting is not None and setting.group(1) == f"{low}-{high}",
                f"setting {setting.group(1) if setting else 'missing'}")
    allowed = {f"M{i}" for i in range(int(low[1:]), int(high[1:]) + 1)}
    report.rule("signal wires", design["wire_layers"] <= allowed,
                f"layers used {sorted(design['wire_layers']) or 'none yet'}")
    report.rule("supply layers", not ({"M8", "M9"} & design["special_layers"]),
                f"grid on {sorted(design['special_layers'])}")

    # Spare cells
    spares = {n: c for n, c in components.items() if n.startswith(SPARE_PREFIX)}
    counts = {band: sum(1 for c in spares.values() if low <= c["y"] < high) for band, (low, high) in bands.items()}
    spread = ", ".join(f"{band} {count}" for band, count in counts.items()) or "no bands"
    report.rule("spare cells", bool(counts) and all(counts.values()), f"{len(spares)} cells, {spread}")

    # Scan chains
    spare_flops = {n for n, c in spares.items() if c["master"].startswith("SDFH")}
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")} - spare_flops
    plain = [n for n, c in components.items() if c["master"].startswith(("DFF", "DHL", "DLL"))]
    report.rule("scan flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} without scan")
    chains = read_chains(args.chains)
    lengths = [len(chains.get(k, [])) for k in range(CHAIN_COUNT)]
    chained = [i for chain in chains.values() for _, i in chain]
    report.rule("chain count", len(chains) == CHAIN_COUNT, f"{len(chains)} chains")
    report.rule("chain balance", lengths and max(lengths) - min(lengths) <= 1,
                f"lengths {min(lengths)} to {max(lengths)}")
    report.rule("chain coverage", set(chained) == flops and len(chained) == len(flops),
                f"{len(set(chained) & flops)} chained of {len(flops)} scan flops")
    on_chain = sorted(spare_flops & set(chained))
    report.rule("spare flops", not on_chain,
                f"{len(spare_flops)} spare flops, {len(on_chain)} on a chain {' '.join(on_chain[:4])}")


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--macros", required=True, help="the block's memory set (flow/blocks/BLOCK/macros.tcl)")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()
    for path in (args.def_file, args.outline, args.chains, args.setup):
        if not os.path.isfile(path):
            print(f"FAIL  missing input {path}")
            print("1 failed")
            return 1
    report = Report()
    try:
        check(args, report)
    except (KeyError, ValueError, AttributeError, IndexError, ZeroDivisionError) as error:
        report.rule("input", False, f"unreadable, {error!r}")
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
