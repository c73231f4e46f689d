#!/usr/bin/env python3
"""Copies the frozen design's sources and applies an ECO's patches to the copy.

The copy holds the RTL, the testbench, the reference model, the SRAM model,
the design files and the interface document. The design file of the copy
names the copy's own files, so that sign-off reads the patched sources.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "models", "designs", "doc/interface.rst"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
    parser.add_argument("patches", nargs="+")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    for item in COPIED:
        source = Path(item)
        target = out / item
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    for patch in arguments.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco source: {patch} does not apply")
        if list(out.rglob("*.rej")) or list(out.rglob("*.orig")):
            sys.exit(f"eco source: {patch} left rejected hunks")

    # the copy's design files name the copy's sources; files outside the copy keep their paths
    for design in (out / "designs").glob("*.json"):
        data = json.loads(design.read_text())

        def moved(path):
            return str(out / path) if path and (out / path).exists() else path

        data["files"] = [moved(path) for path in data["files"]]
        data["inc"] = [moved(path) for path in data.get("inc", [])]
        bench = data.get("bench") or {}
        bench["files"] = [moved(path) for path in bench.get("files", [])]
        bench["inc"] = [moved(path) for path in bench.get("inc", [])]
        data["model"] = moved(data.get("model"))
        for macro in data.get("macros", []):
            macro["model"] = moved(macro.get("model"))
        design.write_text(json.dumps(data, indent=2) + "\n")


if __name__ == "__main__":
    main()
