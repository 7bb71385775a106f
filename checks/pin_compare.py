#!/usr/bin/env python3
# ==========================================================================
# pin_compare.py    Footprint of a LEF abstract against a release
# ==========================================================================

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

REFERENCE = "views/1.2/ovd.lef"

# Exit status: 1 for a changed footprint, 2 for a file that could not be
# read, so that make stops on either.
CHANGED = 1
BROKEN = 2

# A west halo pin sits level with its east partner on the same layer.
HALO_PAIRS = (("west_rx_", "east_tx_"), ("west_tx_", "east_rx_"))
LEVEL = Decimal("0.0005")
SUPPLY = ("POWER", "GROUND")

# A new outline moves every pin along an edge at once, so the order mode
# lists only the first of its differences.
FAULTS_SHOWN = 20


def broken(message):
    print(f"check-pins: ERROR: {message}")
    sys.exit(BROKEN)


# --------------------------------------------------------------------------
# Reader
# --------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.notes = {}
        self.pins = {}
        self.obstructions = Counter()


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shape = None
        self.ports = []
        self.antenna = 0


class Statements:
    """LEF statements as word lists, with the line each one starts on."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            broken(f"{path}: {error.strerror}")
        self.items = []
        words = []
        start = None
        for line_number, line in enumerate(text.split("\n"), 1):
            for word in re.findall(r'"[^"]*"|[^\s;#]+|;|#', line):
                if word == "#":
                    break
                if start is None:
                    start = line_number
                if word == ";":
                    self.items.append((words, start))
                    words, start = [], None
                    continue
                words.append(word)
                # Group openers and closers carry no semicolon.
                if len(words) == 1 and word in ("PORT", "OBS") or \
                        len(words) == 2 and words[0] in ("PIN", "MACRO", "END"):
                    self.items.append((words, start))
                    words, start = [], None
            if len(words) == 1 and words[0] in ("UNITS", "END"):
                self.items.append((words, start))
                words, start = [], None
        if words:
            self.fail(start, "file ends inside a statement")
        self.index = 0

    def fail(self, number, message):
        broken(f"{self.path}:{number}: {message}")

    def next(self):
        if self.index >= len(self.items):
            broken(f"{self.path}: file ends inside a group")
        self.index += 1
        return self.items[self.index - 1]

    def more(self):
        return self.index < len(self.items)


def number(statements, line, text):
    try:
        return Decimal(text)
    except InvalidOperation:
        statements.fail(line, f"'{text}' is not a number")


def read_shapes(statements):
    """Layer and rectangle of every shape up to END, as tuples."""
    shapes = []
    layer = None
    while True:
        words, line = statements.next()
        if words == ["END"]:
            return shapes
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                statements.fail(line, f"{keyword} before any LAYER")
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            points = [number(statements, line, value) for value in values]
            if keyword == "RECT":
                if len(points) != 4:
                    statements.fail(line, "RECT needs four numbers")
                x0, y0, x1, y1 = points
                points = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            shapes.append((layer, keyword, tuple(points)))
        elif keyword in ("CLASS", "WIDTH", "DESIGNRULEWIDTH", "SPACING"):
            continue
        else:
            statements.fail(line, f"'{' '.join(words)}' is not read in a shape group")


def read_pin(statements, name):
    pin = Pin(name)
    while True:
        words, line = statements.next()
        keyword = words[0]
        if words == ["END", name]:
            return pin
        if keyword == "DIRECTION":
            pin.direction = " ".join(words[1:])
        elif keyword == "USE":
            pin.use = words[1]
        elif keyword == "SHAPE":
            pin.shape = words[1]
        elif keyword == "PORT":
            pin.ports.append(read_shapes(statements))
        elif keyword.startswith("ANTENNA"):
            pin.antenna += 1
        else:
            statements.fail(line, f"'{' '.join(words)}' is not read in PIN {name}")


def read_lef(path, macro_name):
    statements = Statements(path)
    macros = {}
    while statements.more():
        words, line = statements.next()
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") or words == ["END", "LIBRARY"]:
            continue
        if words == ["UNITS"]:
            while statements.next()[0] != ["END", "UNITS"]:
                pass
            continue
        if keyword != "MACRO" or len(words) != 2:
            statements.fail(line, f"'{' '.join(words)}' is not read outside a MACRO")
        macro = Macro(words[1])
        macros[macro.name] = macro
        read_macro(statements, macro)

    if macro_name is None:
        if len(macros) != 1:
            broken(f"{path}: {len(macros)} macros, name one with --macro")
        return next(iter(macros.values()))
    if macro_name not in macros:
        broken(f"{path}: no MACRO {macro_name}")
    return macros[macro_name]


def read_macro(statements, macro):
    while True:
        words, line = statements.next()
        keyword = words[0]
        if words == ["END", macro.name]:
            if macro.size is None:
                statements.fail(line, f"MACRO {macro.name} has no SIZE")
            return
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                statements.fail(line, "SIZE is not 'SIZE w BY h'")
            macro.size = (number(statements, line, words[1]), number(statements, line, words[3]))
        elif keyword == "ORIGIN":
            macro.origin = (number(statements, line, words[1]), number(statements, line, words[2]))
        elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
            macro.notes[keyword] = " ".join(words[1:])
        elif keyword == "PIN":
            if words[1] in macro.pins:
                statements.fail(line, f"PIN {words[1]} given twice")
            macro.pins[words[1]] = read_pin(statements, words[1])
        elif keyword == "OBS":
            macro.obstructions.update(read_shapes(statements))
        else:
            statements.fail(line, f"'{' '.join(words)}' is not read in MACRO {macro.name}")


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def text(points):
    words = []
    for value in points:
        word = f"{value:f}"
        if "." in word:
            word = word.rstrip("0").rstrip(".")
        words.append(word)
    return " ".join(words)


def shape_change(name, reference, block):
    """One line on how a pin's shapes differ, or None when they are equal."""
    before = Counter(shape for port in reference.ports for shape in port)
    after = Counter(shape for port in block.ports for shape in port)
    if before == after:
        if len(reference.ports) != len(block.ports):
            return f"{name}: {len(reference.ports)} PORT groups, now {len(block.ports)}"
        return None
    if len(before) == 1 and len(after) == 1:
        (layer0, kind0, points0), = before
        (layer1, kind1, points1), = after
        if layer0 != layer1:
            return f"{name}: layer {layer0}, now {layer1} ({text(points0)} -> {text(points1)})"
        if kind0 == kind1 == "RECT":
            width0, height0 = points0[2] - points0[0], points0[3] - points0[1]
            width1, height1 = points1[2] - points1[0], points1[3] - points1[1]
            if (width0, height0) == (width1, height1):
                step = text([points1[0] - points0[0]]), text([points1[1] - points0[1]])
                return (f"{name}: moved by dx {step[0]} um, dy {step[1]} um on {layer0} "
                        f"({text(points0)} -> {text(points1)})")
            return f"{name}: resized on {layer0} ({text(points0)} -> {text(points1)})"
    lost = sorted((before - after).elements())
    gained = sorted((after - before).elements())
    parts = []
    if lost:
        parts.append("lost " + ", ".join(f"{layer} {text(points)}" for layer, kind, points in lost[:3]))
    if gained:
        parts.append("gained " + ", ".join(f"{layer} {text(points)}" for layer, kind, points in gained[:3]))
    return f"{name}: shapes differ, " + "; ".join(parts)


def compare(reference, block):
    faults = []
    notes = []
    if block.size != reference.size:
        faults.append(f"SIZE {' BY '.join(text([value]) for value in reference.size)}, "
                      f"now {' BY '.join(text([value]) for value in block.size)}")
    if block.origin != reference.origin:
        faults.append(f"ORIGIN {text(reference.origin)}, now {text(block.origin)}")
    for keyword in sorted(set(reference.notes) | set(block.notes)):
        if reference.notes.get(keyword) != block.notes.get(keyword):
            notes.append(f"{keyword} '{reference.notes.get(keyword, '')}', now '{block.notes.get(keyword, '')}'")

    for name in sorted(set(reference.pins) - set(block.pins)):
        faults.append(f"{name}: missing")
    for name in sorted(set(block.pins) - set(reference.pins)):
        faults.append(f"{name}: added")
    for name in sorted(set(reference.pins) & set(block.pins)):
        before, after = reference.pins[name], block.pins[name]
        for field in ("direction", "use", "shape"):
            if getattr(before, field) != getattr(after, field):
                faults.append(f"{name}: {field.upper()} {getattr(before, field)}, now {getattr(after, field)}")
        change = shape_change(name, before, after)
        if change:
            faults.append(change)

    # Obstructions by layer: shapes dropped and shapes new
    lost = Counter(layer for layer, kind, points in (reference.obstructions - block.obstructions).elements())
    gained = Counter(layer for layer, kind, points in (block.obstructions - reference.obstructions).elements())
    for layer in sorted(set(lost) | set(gained)):
        notes.append(f"OBS {layer}: {lost[layer]} of {count_on(reference, layer)} shapes gone, "
                     f"{gained[layer]} new")
    if not lost and not gained:
        notes.append(f"OBS equal, {sum(block.obstructions.values())} shapes")
    return faults, notes


def count_on(macro, layer):
    return sum(count for (shape_layer, kind, points), count in macro.obstructions.items() if shape_layer == layer)


# --------------------------------------------------------------------------
# Comparison by edge, layer and order
# --------------------------------------------------------------------------

def shapes_of(pin):
    return [shape for port in pin.ports for shape in port]


def layers_of(pin):
    return " ".join(sorted({layer for layer, kind, points in shapes_of(pin)}))


def extent(pin):
    xs = [value for layer, kind, points in shapes_of(pin) for value in points[0::2]]
    ys = [value for layer, kind, points in shapes_of(pin) for value in points[1::2]]
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(macro, pin):
    """Die edge that every shape of a signal pin touches, or None."""
    west, south = -macro.origin[0], -macro.origin[1]
    east, north = west + macro.size[0], south + macro.size[1]
    edges = set()
    for shape in shapes_of(pin):
        xs, ys = shape[2][0::2], shape[2][1::2]
        touched = [edge for edge, hit in (("west", min(xs) <= west), ("east", max(xs) >= east),
                                          ("south", min(ys) <= south), ("north", max(ys) >= north)) if hit]
        if len(touched) != 1:
            return None
        edges.add(touched[0])
    return edges.pop() if len(edges) == 1 else None


def along(edge, pin):
    """Centre of a pin along its edge: y on west and east, x on north and south."""
    x0, y0, x1, y1 = extent(pin)
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def edge_order(macro, edges, edge):
    names = [name for name, side in edges.items() if side == edge]
    return sorted(names, key=lambda name: (along(edge, macro.pins[name]), name))


def compare_order(reference, block, size, reference_path):
    faults = []
    notes = []
    if block.size != size:
        faults.append(f"SIZE {' BY '.join(text([value]) for value in size)}, "
                      f"now {' BY '.join(text([value]) for value in block.size)}")
    if block.origin != reference.origin:
        faults.append(f"ORIGIN {text(reference.origin)}, now {text(block.origin)}")
    for keyword in sorted(set(reference.notes) | set(block.notes)):
        if reference.notes.get(keyword) != block.notes.get(keyword):
            notes.append(f"{keyword} '{reference.notes.get(keyword, '')}', now '{block.notes.get(keyword, '')}'")
    if len(block.pins) != len(reference.pins):
        faults.append(f"{len(reference.pins)} pins, now {len(block.pins)}")
    for name in sorted(set(reference.pins) - set(block.pins)):
        faults.append(f"{name}: missing")
    for name in sorted(set(block.pins) - set(reference.pins)):
        faults.append(f"{name}: added")

    # Edge and layer of each pin
    reference_edges = {}
    block_edges = {}
    supplies = []
    for name in sorted(reference.pins):
        before = reference.pins[name]
        if before.use in SUPPLY:
            supplies.append(name)
        elif not shapes_of(before) or edge_of(reference, before) is None:
            broken(f"{reference_path}: PIN {name} lies on no single edge")
        else:
            reference_edges[name] = edge_of(reference, before)
        if name not in block.pins:
            continue
        after = block.pins[name]
        for field in ("direction", "use"):
            if getattr(before, field) != getattr(after, field):
                faults.append(f"{name}: {field.upper()} {getattr(before, field)}, now {getattr(after, field)}")
        if not shapes_of(after):
            faults.append(f"{name}: no shape")
            continue
        if layers_of(before) != layers_of(after):
            faults.append(f"{name}: layer {layers_of(before)}, now {layers_of(after)}")
        if name not in reference_edges:
            continue
        edge = edge_of(block, after)
        if edge is None:
            faults.append(f"{name}: on no single edge ({text(extent(after))})")
        elif edge != reference_edges[name]:
            faults.append(f"{name}: {reference_edges[name]} edge, now {edge}")
        else:
            block_edges[name] = edge
    if supplies:
        notes.append(f"{', '.join(supplies)}: supply straps, layer compared, edge and order not")

    # Order along each edge, from the south or west end
    for edge in ("west", "east", "north", "south"):
        expected = [name for name in edge_order(reference, reference_edges, edge) if name in block_edges]
        found = edge_order(block, block_edges, edge)
        moved = [index for index, (want, have) in enumerate(zip(expected, found)) if want != have]
        if moved:
            first = moved[0]
            faults.append(f"{edge} edge: {len(moved)} of {len(expected)} pins out of order, first at position "
                          f"{first + 1}: {found[first]} where the reference has {expected[first]}")

    # West halo pins level with their east partners
    pairs = 0
    for name, pin in sorted(block.pins.items()):
        if not name.startswith("west_"):
            continue
        partner = next((east + name[len(west):] for west, east in HALO_PAIRS if name.startswith(west)), None)
        if partner is None or partner not in block.pins:
            faults.append(f"{name}: no east partner {partner or ''}".rstrip())
            continue
        pairs += 1
        other = block.pins[partner]
        if not shapes_of(pin) or not shapes_of(other):
            continue
        height, other_height = along("west", pin), along("east", other)
        if abs(height - other_height) > LEVEL or layers_of(pin) != layers_of(other):
            faults.append(f"{name}: y {text([height])} on {layers_of(pin)}, "
                          f"{partner} y {text([other_height])} on {layers_of(other)}")

    notes.append(f"OBS not compared, {sum(block.obstructions.values())} shapes")
    return faults, notes, pairs


def order(arguments, size):
    reference = read_lef(arguments.reference, arguments.macro)
    block = read_lef(arguments.lef, arguments.macro or reference.name)
    if not reference.pins:
        broken(f"{arguments.reference}: MACRO {reference.name} has no pins")
    faults, notes, pairs = compare_order(reference, block, size, arguments.reference)

    shapes = sum(len(port) for pin in block.pins.values() for port in pin.ports)
    print(f"check-pins: {arguments.lef} against {arguments.reference} by edge, layer and order, "
          f"MACRO {block.name}, {len(block.pins)} pins, {shapes} port shapes")
    for note in notes:
        print(f"  note: {note}")
    for fault in faults[:FAULTS_SHOWN]:
        print(f"  {fault}")
    if len(faults) > FAULTS_SHOWN:
        print(f"  and {len(faults) - FAULTS_SHOWN} more")
    if faults:
        print(f"check-pins: FAIL: {len(faults)} difference{'' if len(faults) == 1 else 's'}")
        sys.exit(CHANGED)
    print(f"check-pins: PASS: SIZE {' BY '.join(text([value]) for value in block.size)}, "
          f"every pin on the reference's edge and layer and in its order, {pairs} halo pairs level")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--reference", default=REFERENCE)
    parser.add_argument("--macro", help="macro to compare, when a file holds several")
    parser.add_argument("--placement", choices=("exact", "order"), default="exact",
                        help="exact: every pin as in the reference; order: the reference's edge, layer and order")
    parser.add_argument("--size", nargs=2, metavar=("WIDTH", "HEIGHT"), help="expected SIZE in order mode")
    arguments = parser.parse_args()
    if arguments.placement == "order":
        if arguments.size is None:
            parser.error("--placement order needs --size WIDTH HEIGHT")
        try:
            size = tuple(Decimal(value) for value in arguments.size)
        except InvalidOperation:
            parser.error(f"--size {' '.join(arguments.size)} is not two numbers")
        order(arguments, size)
        return
    if arguments.size is not None:
        parser.error("--size applies to --placement order")

    reference = read_lef(arguments.reference, arguments.macro)
    block = read_lef(arguments.lef, arguments.macro or reference.name)
    if not reference.pins:
        broken(f"{arguments.reference}: MACRO {reference.name} has no pins")
    faults, notes = compare(reference, block)

    shapes = sum(len(port) for pin in block.pins.values() for port in pin.ports)
    print(f"check-pins: {arguments.lef} against {arguments.reference}, MACRO {block.name}, "
          f"{len(block.pins)} pins, {shapes} port shapes")
    for note in notes:
        print(f"  note: {note}")
    for fault in faults:
        print(f"  {fault}")
    if any(pin.antenna for pin in block.pins.values()):
        print("  note: antenna figures were read but not compared")
    if faults:
        print(f"check-pins: FAIL: {len(faults)} difference{'' if len(faults) == 1 else 's'}")
        sys.exit(CHANGED)
    print(f"check-pins: PASS: SIZE {' BY '.join(text([value]) for value in block.size)}, "
          f"every pin as in the reference")


if __name__ == "__main__":
    main()
