# ==========================================================================
# timer_inputs.py    Sign-off inputs and timer sessions for diagnosis
# ==========================================================================

import csv
import os
import re
import subprocess
from pathlib import Path

HERE = Path(__file__).resolve().parent
UNCERTAINTY_NS = 0.008


def quoted_list(path, variable):
    text = Path(path).read_text()
    match = re.search(rf"set ::so::{variable} \[list (.*?)\]\n", text)
    if not match:
        raise SystemExit(f"no {variable} list in {path}")
    items = re.findall(r"\"([^\"]+)\"", match.group(1))
    missing = [item for item in items if not Path(item).exists()]
    if missing:
        raise SystemExit(f"{path}: {variable} names missing files, first {missing[0]}")
    return items


def reference_pin(sdc):
    """The register clock pin that the port budgets are measured from."""
    with open(sdc) as handle:
        for line in handle:
            match = re.search(r"-reference_pin \[get_pins \{(.+?)\}\]", line)
            if match:
                return match.group(1)
    raise SystemExit(f"{sdc}: no port delay with -reference_pin")


class Inputs:
    """Files of one layout and its sign-off run, with lists written for the Tcl scripts."""

    def __init__(self, layout_dir, signoff_dir, out_dir, mode="func", corner="FF"):
        self.layout = Path(layout_dir)
        self.signoff = Path(signoff_dir)
        self.out = Path(out_dir)
        self.out.mkdir(parents=True, exist_ok=True)
        timing = self.signoff / "timing" / mode / corner
        self.sdc = timing / "effective.sdc"
        self.spef = self.signoff / "parasitics" / f"{corner}.spef"
        self.def_file = self.layout / "finish.def"
        self.netlist = self.layout / "ovd.v"
        self.signoff_slacks = timing / "sta.tsv"
        for path in (self.sdc, self.spef, self.def_file, self.netlist, self.signoff_slacks):
            if not path.is_file():
                raise SystemExit(f"missing input {path}")
        self.reference = reference_pin(self.sdc)
        self.libs = self.out / f"libs_{corner}.txt"
        self.libs.write_text("\n".join(quoted_list(timing / "sta.tcl", "libs")) + "\n")
        self.lefs = self.out / "lefs.txt"
        self.lefs.write_text("\n".join(quoted_list(self.signoff / "layout" / "export.tcl", "lefs")) + "\n")

    def environment(self, **extra):
        env = dict(os.environ)
        env.setdefault("FLOW_HOME", "/opt/orfs/flow")
        env["QT_QPA_PLATFORM"] = "offscreen"
        env.update({"DIAG_LIBS": str(self.libs), "DIAG_LEFS": str(self.lefs), "DIAG_DEF": str(self.def_file),
                    "DIAG_NETLIST": str(self.netlist), "DIAG_SPEF": str(self.spef), "DIAG_SDC": str(self.sdc),
                    "DIAG_TOP": "ovd", "DIAG_REFERENCE": self.reference})
        env.update({key: str(value) for key, value in extra.items()})
        return env


def run_timer(command, script, log, env):
    """Run a Tcl script in a timer; a non-zero exit or an error line fails."""
    with open(log, "w") as handle:
        result = subprocess.run([*command, str(HERE / script)], stdout=handle, stderr=subprocess.STDOUT,
                                env=env, stdin=subprocess.DEVNULL)
    text = Path(log).read_text()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        tail = "\n".join(line for line in text.splitlines()[-5:])
        raise SystemExit(f"{script} failed (exit {result.returncode}), see {log}:\n{tail}")
    return text


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"{path} has no rows")
    return rows


def signoff_hold_slacks(path):
    """Endpoint hold slacks (ns) that sign-off's timing step recorded in sta.tsv."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                if len(fields) < 7:
                    raise SystemExit(f"{path}: short slack line {line.strip()}")
                slacks[fields[5]] = (float(fields[4]), fields[6])
    if not slacks:
        raise SystemExit(f"{path}: no hold slack lines")
    return slacks
