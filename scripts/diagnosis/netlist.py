# ==========================================================================
# netlist.py    Flat netlist, Liberty pins and unit names
# ==========================================================================

import gzip
import re
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)

PORT_FAMILIES = ("west_", "east_", "feat_", "s_axi_", "rec_", "scan_")


# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------

def bare(name):
    return name.strip().lstrip("\\").strip()


def unit_of_register(name):
    """Top-level unit of an instance (u_window), or None outside any unit."""
    match = re.match(r"(u_[a-z0-9_]+?)\.", name)
    return match.group(1) if match else None


def port_family(port):
    for prefix in PORT_FAMILIES:
        if port.startswith(prefix):
            return prefix + "*"
    return port.split("[")[0]


def instance_kind(name, cell):
    """Group of a cell that is not a unit's own: clock, hold, port, scan, spare or logic."""
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(clkbuf_|clock_)", name):
        return "clock tree"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if name.startswith("scan_"):
        return "scan"
    if name.startswith("spare_"):
        return "spare"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "physical"
    return None


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

class Library:
    """Pin directions and cell classes of every Liberty file read."""

    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.sequential = set()
        for path in paths:
            self._read(Path(path))
        if not self.outputs:
            raise SystemExit(f"no Liberty cell found in {list(paths)}")

    def _read(self, path):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            end = self._block_end(text, match.end())
            body = text[match.end():end]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[\(:]", body):
                self.sequential.add(cell)
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_end = self._block_end(body, pin.end())
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                table = self.outputs if direction.group(1) == "output" else self.inputs
                table[cell].add(pin.group(2))

    @staticmethod
    def _block_end(text, start):
        depth = 1
        position = start
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_close < 0:
                return len(text)
            if 0 <= next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        return position

    def is_output(self, cell, pin):
        return pin.split("[")[0] in self.outputs.get(cell, ())

    def known(self, cell):
        return cell in self.outputs or cell in self.inputs


def signoff_libraries(signoff_dir, script="power/power.tcl"):
    """The Liberty files that a sign-off step read, from its own script."""
    path = Path(signoff_dir) / script
    text = path.read_text()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not match:
        raise SystemExit(f"no Liberty list in {path}")
    return re.findall(r"\"([^\"]+)\"", match.group(1))


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, library):
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+(\w+)", text)
        if not module:
            raise SystemExit(f"no module in {path}")
        self.top = module.group(1)
        self.library = library
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = {}
        for match in PORT.finditer(text):
            direction, high, low, name = match.groups()
            name = bare(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "inout"):
                continue
            name = bare(name)
            self.cells[name] = cell
            connections = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [bare(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = bare(net)
            self.pins[name] = connections
            for pin, net in connections.items():
                if library.is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise SystemExit(f"no instance read from {path}")
        unknown = sorted({cell for cell in self.cells.values() if not library.known(cell)})
        if unknown:
            raise SystemExit(f"cells with no Liberty view: {', '.join(unknown[:10])}")
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)

    def is_register(self, name):
        cell = self.cells[name]
        return cell in self.library.sequential and not cell.startswith("ICG")

    def is_macro(self, name):
        return self.cells[name].startswith("fakeram")

    def output_nets(self, name):
        cell = self.cells[name]
        return [net for pin, net in self.pins[name].items() if self.library.is_output(cell, pin)]

    def input_nets(self, name):
        cell = self.cells[name]
        return [net for pin, net in self.pins[name].items() if not self.library.is_output(cell, pin)]
