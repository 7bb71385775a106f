#!/usr/bin/env python3
# ==========================================================================
# source.py    Patched copy of the sources for an ECO release
# ==========================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "tests/cases", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--output", required=True, help="folder of the patched copy, below the project root")
    args = parser.parse_args()

    root = Path.cwd()
    output = Path(args.output)
    if output.is_absolute():
        sys.exit("source.py: give the output folder relative to the project root")
    patch = Path(args.patch)
    if not patch.is_file():
        sys.exit(f"source.py: patch {patch} is missing")

    if output.exists():
        shutil.rmtree(output)
    for name in COPIED:
        source = root / name
        if source.is_dir():
            shutil.copytree(source, output / name)
        else:
            (output / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, output / name)

    # A patch that does not apply exactly fails, rather than landing fuzzed.
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", str(output), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    print(result.stdout.rstrip())
    if result.returncode != 0:
        sys.exit(f"source.py: {patch} does not apply\n{result.stderr}")

    # Sign-off and make read design.json's paths from the project root.
    design = json.loads((output / "design.json").read_text())
    prefix = output.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench.get("inc", [])]
    bench["data"] = [prefix + name for name in bench.get("data", [])]
    (output / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
