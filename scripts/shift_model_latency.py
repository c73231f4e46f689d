#!/usr/bin/env python3
"""Writes a copy of a block's timing model whose clock tree latency (the min_clock_tree_path and
max_clock_tree_path tables of its clock pin) is moved by a given time, for the row's clock probe."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--shift", type=float, required=True, help="time to add, in the library's time unit")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.lib) as source:
        text = source.read()

    def shifted(match):
        numbers = [float(value) + options.shift for value in match.group(2).split(",")]
        return match.group(1) + ",".join(f"{value:.2f}" for value in numbers) + '")'

    count = 0

    def group(match):
        nonlocal count
        body, tables = re.subn(r'(values\(")([^"]*)"\)', shifted, match.group(0))
        count += tables
        return body

    text = re.sub(r"timing_type : (min|max)_clock_tree_path;.*?\n      \}", group, text, flags=re.S)
    if count == 0:
        print(f"FAIL shift_model_latency: no clock tree latency tables in {options.lib}")
        return 1
    with open(options.output, "w") as target:
        target.write(f"/* {options.lib} with its clock tree latency moved by {options.shift:g}, "
                     f"written by scripts/shift_model_latency.py */\n")
        target.write(text)
    print(f"PASS shift_model_latency: {count} tables moved by {options.shift:g} in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
