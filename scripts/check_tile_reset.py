#!/usr/bin/env python3
"""Tile reset check: reads the tile reset bench's items from its log. Exits 1 on a FAIL item, on a missing
or short result and on a failed simulation."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    options = parser.parse_args()

    items = []
    expected = None
    try:
        with open(options.log) as log:
            for line in log:
                if line.startswith(("PASS tile_reset", "FAIL tile_reset")):
                    items.append(line.rstrip())
                match = re.match(r"TILE_RESET DONE (\d+) items", line)
                if match:
                    expected = int(match.group(1))
    except OSError as error:
        print(f"FAIL tile_reset: {error}")
        return 1

    for item in items:
        print(item)
    failed = sum(item.startswith("FAIL") for item in items)
    if options.status != 0:
        print(f"FAIL tile_reset: the simulation exited with {options.status}")
        failed += 1
    if expected is None:
        print("FAIL tile_reset: the simulation did not finish its run")
        failed += 1
    elif len(items) != expected:
        print(f"FAIL tile_reset: {len(items)} items reported of {expected}")
        failed += 1
    elif expected == 0:
        print("FAIL tile_reset: no items reported")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
