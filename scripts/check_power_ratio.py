#!/usr/bin/env python3
"""Idle and partial-load power ratios: simulates the row testbench's idle, two-tile and workload
runs on the netlist, dumps each run's measurement window, has the router's timer report
standard-cell power over each window and compares them with the workload. Exits 1 on a miss and on
anything it cannot run or read."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

LIMITS = {"idle": 0.15, "two_tiles": 0.40}
FULL = "workload"


def plusargs_of(design, test):
    for entry in design["bench"]["plusargs"]:
        if re.search(rf"\+test={test}(\s|$)", entry):
            return shlex.split(entry)
    raise ValueError(f"no run of test {test} in the design file")


def simulate(options, design, window):
    log_path = os.path.join(options.dir, f"{window}.log")
    vcd = os.path.join(options.dir, f"{window}.vcd")
    period = design["clocks"][0]["period_ns"]
    command = shlex.split(options.sim) + plusargs_of(design, window) + [f"+period_ns={period}", f"+activity={vcd}", "+activity_end=window"]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(log_path).read()
    if status != 0:
        raise ValueError(f"{window}: the simulation exited with {status} ({log_path})")
    errors = [line for line in text.splitlines() if line.startswith(("ERROR", "BENCH FAIL"))]
    if errors:
        raise ValueError(f"{window}: the testbench failed on the netlist: {errors[0]}")
    match = re.search(r"^ACTIVITY WINDOW (\S+) (\S+)", text, re.M)
    if not match:
        raise ValueError(f"{window}: the run ended before its window closed ({log_path})")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/mcol_row.json")
    parser.add_argument("--sim", required=True, help="simulator command line with the sources")
    parser.add_argument("--pnr", required=True, help="command line of the router's Tcl shell")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--row-netlist", required=True)
    parser.add_argument("--row-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    options = parser.parse_args()
    os.makedirs(options.dir, exist_ok=True)
    windows = list(LIMITS) + [FULL]

    try:
        with open(options.design) as handle:
            design = json.load(handle)
        spans = {window: simulate(options, design, window) for window in windows}
        environment = dict(os.environ, ROW_NETLIST=options.row_netlist, ROW_SPEF=options.row_spef,
                           TILE_NETLIST=options.tile_netlist, TILE_SPEF=options.tile_spef,
                           WINDOWS=" ".join(windows), ACTIVITY_DIR=options.dir,
                           SCOPE="power_activity/bench/dut")
        log_path = os.path.join(options.dir, "power.log")
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(options.pnr) + ["scripts/check_power_ratio.tcl"], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        text = open(log_path).read()
        for line in text.splitlines():
            if line.startswith("FAIL power"):
                raise ValueError(line[len("FAIL power: "):])
        if status != 0:
            raise ValueError(f"the power run exited with {status} ({log_path})")
        power = {}
        for match in re.finditer(r"^POWER (\S+) (\S+) (\S+)$", text, re.M):
            power[match.group(1)] = float(match.group(2))
        missing = [window for window in windows if window not in power]
        if missing:
            raise ValueError(f"no power figure for {', '.join(missing)} ({log_path})")
        if power[FULL] <= 0:
            raise ValueError(f"full-load power is {power[FULL]} W")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL power_ratio: {error}")
        return 1

    failed = 0
    full = power[FULL]
    for window, limit in LIMITS.items():
        ratio = power[window] / full
        start, end = spans[window]
        line = (f"{window}: {power[window] * 1e3:.2f} mW of standard cells over {start:.1f} to {end:.1f} ns, "
                f"{100 * ratio:.1f}% of the workload's {full * 1e3:.2f} mW, at most {100 * limit:.0f}%")
        if ratio <= limit:
            print(f"PASS power_ratio: {line}")
        else:
            print(f"FAIL power_ratio: {line}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
