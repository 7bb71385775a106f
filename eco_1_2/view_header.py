#!/usr/bin/env python3
# ==========================================================================
# view_header.py    Header line of a release 1.2 view
# ==========================================================================

import subprocess
import sys
from pathlib import Path

LAYOUT_SOURCES = ["rtl", "constraints", "flow", "macros", "design.json", "tools/synth.tcl",
                  "tools/layout.mk", "tools/layout", "scripts/view_header"]
ECO_1_1_SOURCES = ["eco", "tools/eco.mk"]
ECO_1_2_SOURCES = ["eco_1_2", "tools/eco12.mk"]


def last_commit(paths):
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--abbrev=7", "--", *paths],
                            capture_output=True, text=True, check=True).stdout.strip()
    if not commit:
        sys.exit(f"view_header.py: no commit found for {' '.join(paths)}")
    dirty = subprocess.run(["git", "status", "--porcelain", "--", *paths],
                           capture_output=True, text=True, check=True).stdout.strip()
    return commit + (" with uncommitted changes" if dirty else "")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: view_header.py FILE")
    path = Path(sys.argv[1])
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"view_header.py: missing or empty view {path}")
    header = (f"{path.name}: release 1.2, written by make eco12-views from the layout sources of "
              f"commit {last_commit(LAYOUT_SOURCES)}, the release 1.1 ECO sources of commit "
              f"{last_commit(ECO_1_1_SOURCES)} and the release 1.2 ECO sources of commit "
              f"{last_commit(ECO_1_2_SOURCES)}")
    if path.suffix == ".lib":
        line, opening = f"/* {header} */\n", "/*"
    elif path.suffix == ".lef":
        line, opening = f"# {header}\n", "#"
    else:
        sys.exit(f"view_header.py: {path} is neither Liberty nor LEF")
    lines = path.read_text().splitlines(keepends=True)
    if not lines or not lines[0].startswith(opening):
        sys.exit(f"view_header.py: {path} does not start with a comment line")
    path.write_text(line + "".join(lines[1:]))


if __name__ == "__main__":
    main()
