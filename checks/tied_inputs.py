#!/usr/bin/env python3
# ==========================================================================
# tied_inputs.py    Tied and constant cell inputs of a netlist
# ==========================================================================

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

# The block's SRAM masters, as make exports them
MACROS = tuple(os.environ.get("SRAM_MACROS", "").split())
FLAVORS = ("RVT", "LVT", "SLVT")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SCAN_PORTS = "scan_en,test_mode,scan_in"
SPARE_PREFIX = "spare_"

# Exit status: 1 for tied inputs found, 2 for a netlist or library that
# could not be read, so that make stops on either.
FOUND = 1
BROKEN = 2


def broken(message):
    print(f"check-ties: ERROR: {message}")
    sys.exit(BROKEN)


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r"(\w+)\s*\(([^)]*)\)\s*\{"
    r"|\bdirection\s*:\s*(\w+)"
    r"|\bfunction\s*:\s*\"([^\"]*)\""
    r"|\bclock_gate_test_pin\s*:\s*true"
    r"|(\{)|(\})"
)


class LibCell:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.test_pins = set()

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def tie_value(self):
        values = {self.functions.get(pin) for pin in self.outputs()}
        if not self.inputs() and len(values) == 1 and values <= {"0", "1"}:
            return values.pop()
        return None

    def buffer_kind(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.sequential:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
            return "inverter"
        return None


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'&*|+^()])")


def evaluate(function, values):
    """Three-valued value of a Liberty function: '0', '1' or None."""
    tokens = FUNCTION_TOKEN.findall(function)
    if "".join(tokens) != function.replace(" ", ""):
        broken(f"function not understood: {function}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def invert(value):
        return None if value is None else "1" if value == "0" else "0"

    def primary():
        token = take()
        if token == "!":
            return invert(primary())
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = token
        else:
            value = values.get(token)
            value = value if value in ("0", "1") else None
        while peek() == "'":
            take()
            value = invert(value)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            other = primary()
            value = None if None in (value, other) else "1" if value != other else "0"
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            other = exclusive()
            value = "0" if "0" in (value, other) else None if None in (value, other) else "1"
        return value

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            other = both()
            value = "1" if "1" in (value, other) else None if None in (value, other) else "0"
        return value

    result = either()
    if position != len(tokens):
        broken(f"function not understood: {function}")
    return result


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    # Only lines with a brace or a wanted attribute are scanned, which skips
    # the timing tables that make up most of each file.
    with opener(path, "rt") as handle:
        text = "\n".join(line for line in handle
                          if "{" in line or "}" in line or "direction" in line
                          or "function" in line or "clock_gate_test_pin" in line)
    # Stack entries: (group kind, name); a pin counts only directly in a cell.
    stack = []
    cell = None
    count = 0
    for match in LIBERTY_TOKEN.finditer(text):
        kind, name, direction, function, open_brace, close_brace = match.groups()
        if kind is not None:
            stack.append((kind, name.strip().strip('"')))
            if kind == "cell" and len(stack) == 2:
                cell = LibCell(stack[-1][1], path)
                count += 1
            elif kind in ("ff", "latch", "ff_bank", "latch_bank") and cell and len(stack) == 3:
                cell.sequential = True
        elif open_brace:
            stack.append(("", ""))
        elif close_brace:
            if not stack:
                broken(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed[0] == "cell" and len(stack) == 1:
                previous = cells.get(cell.name)
                if previous and previous.directions != cell.directions:
                    broken(f"{cell.name}: pins differ between {previous.path} and {path}")
                cells[cell.name] = cell
                cell = None
        elif cell is not None and len(stack) == 3 and stack[-1][0] in ("pin", "bus"):
            pin = stack[-1][1]
            if direction is not None:
                cell.directions[pin] = direction
            elif function is not None:
                cell.functions[pin] = function
            else:
                cell.test_pins.add(pin)
    if stack:
        broken(f"{path}: file ends inside a group")
    if count == 0:
        broken(f"{path}: no cells")
    return count


def default_liberty(lib_dir):
    paths = []
    for group in GROUPS:
        for flavor in FLAVORS:
            found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
            found = [path for path in found if "FAKE" not in path]
            if not found:
                broken(f"no {group} {flavor} Liberty at SS in {lib_dir}")
            paths.append(found[-1])
    if not MACROS:
        broken("no SRAM masters in SRAM_MACROS")
    for macro in MACROS:
        path = f"{lib_dir}/{macro}.lib"
        if not os.path.exists(path):
            broken(f"no Liberty view {path}")
        paths.append(path)
    return paths


# --------------------------------------------------------------------------
# Verilog
# --------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;:.=])",
    re.S,
)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.aliases = []


class Tokens:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.items = []
        position = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail_at(position, "text not understood")
            position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.items.append((kind, value, match.start()))
        if position != len(self.text):
            self.fail_at(position, "text not understood")
        self.index = 0

    def fail_at(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        excerpt = self.text[position:position + 40].split("\n")[0]
        broken(f"{self.path}:{line}: {message}: '{excerpt}'")

    def peek(self):
        if self.index >= len(self.items):
            return ("end", "", len(self.text))
        return self.items[self.index]

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            self.fail_at(item[2], "unexpected end of file")
        if expected is not None and item[1] != expected and item[0] != expected:
            self.fail_at(item[2], f"expected '{expected}'")
        self.index += 1
        return item


def expression_bits(tokens, netlist):
    """Net names, one per bit, most significant first."""
    kind, value, position = tokens.take()
    if value == "{":
        bits = []
        while True:
            bits += expression_bits(tokens, netlist)
            if tokens.take()[1] == "}":
                return bits
    if kind == "constant":
        width_text, digits = value.split("'")
        base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
        digits = digits[1:] if base == digits[0].lower() else digits[2:]
        if base != "b":
            if set(digits.lower()) & set("xz"):
                tokens.fail_at(position, "unknown bits outside a binary constant")
            digits = format(int(digits.replace("_", ""), {"o": 8, "d": 10, "h": 16}[base]), "b")
        digits = digits.replace("_", "").lower()
        width = int(width_text) if width_text else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits]
    if kind != "name":
        tokens.fail_at(position, "net expected")
    if tokens.peek()[1] == "[":
        tokens.take("[")
        high = int(tokens.take("number")[1])
        low = high
        if tokens.peek()[1] == ":":
            tokens.take(":")
            low = int(tokens.take("number")[1])
        tokens.take("]")
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
    if value in netlist.buses:
        high, low = netlist.buses[value]
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
    return [value]


def read_verilog(path, top):
    tokens = Tokens(path)
    netlist = Netlist()
    modules = 0
    while tokens.peek()[0] != "end":
        kind, word, position = tokens.take()
        if word != "module":
            tokens.fail_at(position, "module expected")
        name = tokens.take("name")[1]
        modules += 1
        if top and name != top:
            tokens.fail_at(position, f"module {name} is not {top}, and only a flat netlist is read")
        netlist.module = name
        if tokens.peek()[1] == "(":
            while tokens.take()[1] != ")":
                pass
        tokens.take(";")
        read_module_body(tokens, netlist)
    if modules != 1:
        broken(f"{path}: {modules} modules, expected one flat module")
    return netlist


def read_module_body(tokens, netlist):
    while True:
        kind, word, position = tokens.take()
        if word == "endmodule":
            return

        # Declarations
        if word in ("input", "output", "inout", "wire"):
            if tokens.peek()[1] == "wire":
                tokens.take()
            bounds = None
            if tokens.peek()[1] == "[":
                tokens.take("[")
                high = int(tokens.take("number")[1])
                tokens.take(":")
                low = int(tokens.take("number")[1])
                tokens.take("]")
                bounds = (high, low)
            while True:
                name = tokens.take("name")[1]
                if bounds:
                    netlist.buses[name] = bounds
                if word != "wire":
                    netlist.ports[name] = word
                if tokens.take()[1] == ";":
                    break
            continue

        # Continuous assignments join two nets
        if word == "assign":
            while True:
                left = expression_bits(tokens, netlist)
                tokens.take("=")
                right = expression_bits(tokens, netlist)
                if len(left) != len(right):
                    tokens.fail_at(position, "assignment of unequal widths")
                netlist.aliases += list(zip(left, right))
                if tokens.take()[1] == ";":
                    break
            continue

        # Cell instances, connected by name only
        if kind != "name":
            tokens.fail_at(position, "statement not understood")
        master = word
        instance = tokens.take("name")[1]
        tokens.take("(")
        connections = []
        if tokens.peek()[1] != ")":
            while True:
                dot = tokens.take()
                if dot[1] != ".":
                    tokens.fail_at(dot[2], "connection by position is not read")
                pin = tokens.take("name")[1]
                tokens.take("(")
                bits = []
                if tokens.peek()[1] != ")":
                    bits = expression_bits(tokens, netlist)
                tokens.take(")")
                connections.append((pin, bits))
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        netlist.instances.append((master, instance, connections, position))


# --------------------------------------------------------------------------
# Net classes
# --------------------------------------------------------------------------

def join_aliases(netlist):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        a, b = root(left), root(right)
        if a != b:
            # The report names a constant, else a port, else the right side.
            if a.startswith("1'b") or (a.split("[")[0] in netlist.ports and not b.startswith("1'b")):
                parent[b] = a
            else:
                parent[a] = b
    return root


def classify(netlist, cells, scan_ports):
    root = join_aliases(netlist)
    pins_of = []
    for master, instance, connections, position in netlist.instances:
        cell = cells.get(master)
        entry = []
        for pin, bits in connections:
            if cell is None:
                continue
            direction = cell.directions.get(pin)
            if direction is None:
                broken(f"{instance}: {master} has no pin {pin} in the Liberty read")
            for index, bit in enumerate(bits):
                net = root(bit)
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                entry.append((label, pin, direction, net))
        pins_of.append(entry)

    # Constants: literal bits, tie cell outputs, and every gate output that
    # its constant inputs decide. Spare gates count, because a metal-only
    # change takes its logic 1 from a spare inverter, NAND2 or NOR2 whose
    # inputs sit on the group's tie net.
    constant = {"1'b0": "0", "1'b1": "1", "1'bx": "x", "1'bz": "z"}
    gates_on = defaultdict(list)
    pending = []
    for (master, instance, connections, position), entry in zip(netlist.instances, pins_of):
        cell = cells.get(master)
        if cell is None or cell.sequential or master in MACROS:
            continue
        value = cell.tie_value()
        for label, pin, direction, net in entry:
            if value is not None:
                constant[net] = value
                pending.append(net)
            elif direction == "input":
                gates_on[net].append((cell, entry))
    pending += list(constant)
    while pending:
        net = pending.pop()
        for cell, entry in gates_on.get(net, []):
            values = {pin: constant.get(source) for label, pin, direction, source in entry if direction == "input"}
            for label, pin, direction, output in entry:
                if direction != "output" or output in constant or pin not in cell.functions:
                    continue
                value = evaluate(cell.functions[pin], values)
                if value is not None:
                    constant[output] = value
                    pending.append(output)

    # Scan nets: the scan ports and every register output, with the
    # buffer and inverter trees below them.
    scan = set()
    for port in scan_ports:
        if port in netlist.buses:
            high, low = netlist.buses[port]
            for bit in range(min(high, low), max(high, low) + 1):
                scan.add(root(f"{port}[{bit}]"))
        elif port in netlist.ports:
            scan.add(root(port))
    for (master, instance, connections, position), entry in zip(netlist.instances, pins_of):
        cell = cells.get(master)
        if cell and cell.sequential:
            for label, pin, direction, net in entry:
                if direction == "output":
                    scan.add(net)

    copies = defaultdict(list)
    for (master, instance, connections, position), entry in zip(netlist.instances, pins_of):
        cell = cells.get(master)
        if cell and cell.buffer_kind():
            source = [net for label, pin, direction, net in entry if direction == "input"]
            target = [net for label, pin, direction, net in entry if direction == "output"]
            if source and target:
                copies[source[0]].append(target[0])
    pending = list(scan)
    while pending:
        net = pending.pop()
        for target in copies.get(net, []):
            if target not in scan:
                scan.add(target)
                pending.append(target)
    return pins_of, constant, scan


# --------------------------------------------------------------------------
# Query
# --------------------------------------------------------------------------

def query(netlist, cells, scan_ports):
    pins_of, constant, scan = classify(netlist, cells, scan_ports)
    counts = defaultdict(int)
    tied = []
    constants = []
    for (master, instance, connections, position), entry in zip(netlist.instances, pins_of):
        cell = cells.get(master)
        counts["instances"] += 1
        if cell is None:
            if connections:
                broken(f"{instance}: master {master} is not in the Liberty read")
            counts["physical cells"] += 1
            continue
        if instance.startswith(SPARE_PREFIX):
            counts["spare cells (left out)"] += 1
            continue
        if cell.tie_value() is not None:
            counts["tie cells"] += 1
            continue
        macro = master in MACROS
        counts["macros" if macro else "logic cells"] += 1

        by_net = defaultdict(list)
        for label, pin, direction, net in entry:
            if direction != "input":
                continue
            test_pin = pin in cell.test_pins or (cell.sequential and pin in ("SI", "SE"))
            if net in constant:
                kind = "macro" if macro else "test" if test_pin else "logic"
                constants.append((instance, master, label, net, constant[net], kind))
                continue
            if test_pin and net in scan:
                counts["test pins on scan nets"] += 1
                continue
            by_net[net].append(label)
        if macro:
            continue
        groups = [(net, pins) for net, pins in by_net.items() if len(pins) > 1]
        if groups:
            tied.append((instance, master, groups))
    return counts, tied, constants


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def pin_ranges(labels):
    """Bus bits as ranges: wd_in[63],wd_in[62] becomes wd_in[63:62]."""
    merged = []
    for label in labels:
        match = re.match(r"^(.*)\[(\d+)\]$", label)
        if match and merged and merged[-1][0] == match.group(1) and merged[-1][2] - 1 == int(match.group(2)):
            merged[-1][2] = int(match.group(2))
        elif match:
            merged.append([match.group(1), int(match.group(2)), int(match.group(2))])
        else:
            merged.append([label, None, None])
    text = []
    for name, high, low in merged:
        if high is None:
            text.append(name)
        else:
            text.append(f"{name}[{high}]" if high == low else f"{name}[{high}:{low}]")
    return ",".join(text)


def write_report(path, netlist_path, libraries, counts, tied, constants):
    constant_cells = defaultdict(list)
    for instance, master, label, net, value, kind in constants:
        constant_cells[(instance, master, net, value, kind)].append(label)
    masters = defaultdict(int)
    for instance, master, groups in tied:
        masters[master.split("_ASAP7")[0]] += 1
    kinds = defaultdict(int)
    for instance, master, label, net, value, kind in constants:
        kinds[kind] += 1

    lines = [
        f"# Written by checks/tied_inputs.py from {netlist_path}",
        f"# and {len(libraries)} Liberty files",
        "",
    ]
    for name in ("instances", "logic cells", "macros", "tie cells", "physical cells",
                 "spare cells (left out)", "test pins on scan nets"):
        lines.append(f"{name:<34} {counts[name]:>7}")
    lines.append(f"{'cells with inputs on one net':<34} {len(tied):>7}")
    lines.append(f"{'groups of inputs on one net':<34} {sum(len(groups) for _, _, groups in tied):>7}")
    for kind in ("logic", "test", "macro"):
        lines.append(f"{'inputs on a constant, ' + kind:<34} {kinds[kind]:>7}")
    if masters:
        lines.append("masters with inputs on one net     "
                     + ", ".join(f"{name} {count}" for name, count in
                                 sorted(masters.items(), key=lambda item: (-item[1], item[0]))))

    lines += ["", "# Inputs on one net: instance cell pins net"]
    for instance, master, groups in tied:
        for net, pins in groups:
            lines.append(f"{instance} {master} {','.join(pins)} {net}")
    lines += ["", "# Inputs on a constant: instance cell pins net value kind"]
    for (instance, master, net, value, kind), labels in constant_cells.items():
        lines.append(f"{instance} {master} {pin_ranges(labels)} {net} {value} {kind}")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="ovd")
    parser.add_argument("--lib-dir", help="ASAP7 NLDM folder (default from FLOW_HOME)")
    parser.add_argument("--liberty", action="append", help="Liberty file, in place of the kit's set")
    parser.add_argument("--scan-ports", default=SCAN_PORTS)
    arguments = parser.parse_args()

    if arguments.liberty:
        libraries = arguments.liberty
    else:
        lib_dir = arguments.lib_dir
        if lib_dir is None:
            if "FLOW_HOME" not in os.environ:
                broken("FLOW_HOME is not set and no --lib-dir was given")
            lib_dir = f"{os.environ['FLOW_HOME']}/platforms/asap7/lib/NLDM"
        libraries = default_liberty(lib_dir)
    cells = {}
    for path in libraries:
        if not os.path.exists(path):
            broken(f"no Liberty file {path}")
        read_liberty(path, cells)
    if not os.path.exists(arguments.netlist):
        broken(f"no netlist {arguments.netlist}")

    netlist = read_verilog(arguments.netlist, arguments.top)
    counts, tied, constants = query(netlist, cells, arguments.scan_ports.split(","))
    if counts["logic cells"] == 0:
        broken(f"{arguments.netlist}: no logic cells")
    write_report(arguments.report, arguments.netlist, libraries, counts, tied, constants)

    on_constant = defaultdict(int)
    for entry in constants:
        on_constant[entry[5]] += 1
    summary = (f"{len(tied)} cells with inputs on one net, {on_constant['logic']} logic and "
               f"{on_constant['test']} test inputs on a constant, "
               f"{counts['spare cells (left out)']} spare cells left out, report in {arguments.report}")
    if tied:
        print(f"check-ties: FAIL: {summary}")
        sys.exit(FOUND)
    print(f"check-ties: PASS: {summary}")


if __name__ == "__main__":
    main()
