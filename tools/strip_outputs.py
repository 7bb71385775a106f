#!/usr/bin/env python3
# ==========================================================================
# strip_outputs.py    Output ports off a netlist for eqcheck
# ==========================================================================

import re
import sys

usage = "usage: strip_outputs.py TOP PORT... < NETLIST > STRIPPED"
if len(sys.argv) < 3:
    sys.exit(usage)

top = sys.argv[1]
ports = set(sys.argv[2:])
text = sys.stdin.read()

# Top module header
header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;",
                   text, re.S)
if not header:
    sys.exit(f"strip_outputs.py: no module {top}")

names = [name.strip() for name in header.group(2).split(",")]
missing = ports - set(names)
if missing:
    sys.exit(f"strip_outputs.py: {top} has no port {' '.join(sorted(missing))}")

kept = ", ".join(name for name in names if name not in ports)
body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]

# Each removed port becomes a wire of the same range, so its drivers stay.
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+\\?" + re.escape(port) + r"\s*;",
                             re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};", body)
    if count != 1:
        sys.exit(f"strip_outputs.py: no single output declaration of {port}")

sys.stdout.write(text[:header.start(2)] + kept + text[header.end(2):body_start] + body + text[body_end:])
