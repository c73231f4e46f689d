#!/usr/bin/env python3
"""Runs one testbench run on the routed netlists inside the activity harness and keeps the value
changes of its measurement window. Exits 1 when the run fails or its window cannot be read."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys


def plusargs(design_file, run):
    with open(design_file) as handle:
        design = json.load(handle)
    for entry in design["bench"]["plusargs"]:
        if re.search(rf"\+test={run}(\s|$)", entry):
            return shlex.split(entry), design["clocks"][0]["period_ns"]
    raise ValueError(f"{design_file} has no run of test {run}")


def cut_at_dumpoff(raw, vcd):
    # everything before $dumpoff, whose block sets every signal unknown
    found = False
    with open(raw) as source, open(vcd, "w") as target:
        for line in source:
            if line.startswith("$dumpoff"):
                found = True
                break
            target.write(line)
    if not found:
        raise ValueError(f"{raw} has no $dumpoff, so the window's end is unknown")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command line with the sources")
    parser.add_argument("--design", default="designs/mcol_row.json")
    parser.add_argument("--run", required=True, help="test name of the bench run")
    parser.add_argument("--vcd", required=True)
    options = parser.parse_args()

    stem = os.path.splitext(options.vcd)[0]
    log_path = stem + ".log"
    raw = stem + ".full.vcd"
    try:
        arguments, period = plusargs(options.design, options.run)
        command = shlex.split(options.sim) + arguments + [f"+period_ns={period}", f"+activity={raw}", "+activity_end=bench"]
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        lines = [line for line in open(log_path).read().splitlines() if not line.startswith("- ")]
        if status != 0:
            raise ValueError(f"the simulation exited with {status} ({log_path})")
        if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
            raise ValueError(f"the run did not end with BENCH PASS ({log_path})")
        window = [line for line in lines if line.startswith("ACTIVITY WINDOW ")]
        if len(window) != 1:
            raise ValueError(f"the run opened {len(window)} windows, not one ({log_path})")
        cut_at_dumpoff(raw, options.vcd)
        os.remove(raw)
    except (OSError, ValueError, KeyError) as error:
        print(f"activity {options.run}: {error}", file=sys.stderr)
        return 1

    start, end = (float(value) for value in window[0].split()[2:4])
    print(f"activity {options.run}: {start:.1f} to {end:.1f} ns, {round((end - start) / period)} cycles, {options.vcd}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
