#!/usr/bin/env python3
"""Stall latency from the stall bench's printout: for each request written into a conflict queue in
cycle c, the latency is the number of cycles from c until every frozen register of every tile holds,
and stays held until the stall falls. Exits 1 on a miss and on anything it cannot read."""

import argparse
import collections
import sys

LIMIT = 4
TILES = 8
WINDOW = 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    options = parser.parse_args()

    stall = {}
    changed = {}
    refusals = []
    done = None
    try:
        if options.status != 0:
            raise ValueError(f"the simulation exited with {options.status}")
        with open(options.log) as log:
            for line in log:
                words = line.split()
                if not words:
                    continue
                if words[0] == "C" and len(words) == 4 and words[2] in ("0", "1") and words[3] in ("0", "1"):
                    stall[int(words[1])] = words[2] == "1"
                    changed[int(words[1])] = words[3] == "1"
                elif words[0] == "R" and len(words) == 4:
                    refusals.append((int(words[1]), int(words[2]), int(words[3])))
                elif words[0] in ("C", "R", "X"):
                    raise ValueError(f"unparsed or unknown line: {line.strip()}")
                elif line.startswith("STALL DONE"):
                    done = line.strip()
        if done is None:
            raise ValueError("the simulation did not finish its run")
        if not done.endswith(" 0 AXI errors"):
            raise ValueError(f"set-up failed: {done}")
    except (OSError, ValueError) as error:
        print(f"FAIL stall_latency: {error}")
        return 1

    last = max(stall) if stall else -1
    latencies = []
    unmeasured = 0
    tiles = collections.Counter()
    for cycle, tile, _ in refusals:
        if cycle + WINDOW > last:
            unmeasured += 1
            continue
        # the window ends in the first unstalled cycle after the stall has been up, or after WINDOW cycles
        end = cycle + WINDOW
        raised = False
        for moment in range(cycle + 1, cycle + WINDOW):
            raised = raised or stall[moment]
            if raised and not stall[moment]:
                end = moment
                break
        moving = [moment for moment in range(cycle, end) if changed[moment]]
        latencies.append(moving[-1] - cycle + 1 if moving else 0)
        tiles[tile] += 1

    failed = 0
    if not latencies:
        print("FAIL stall_latency: no refused request was measured")
        return 1
    spread = ", ".join(f"{count} at {value}" for value, count in sorted(collections.Counter(latencies).items()))
    worst = max(latencies)
    line = (f"{len(latencies)} refused requests in {len(tiles)} tiles, latency at most {worst} cycles "
            f"({spread}), limit {LIMIT}")
    if worst <= LIMIT:
        print(f"PASS stall_latency: {line}")
    else:
        print(f"FAIL stall_latency: {line}")
        failed += 1
    if len(tiles) == TILES:
        print(f"PASS stall_coverage: refusals in all {TILES} tiles, {min(tiles.values())} to {max(tiles.values())} each")
    else:
        print(f"FAIL stall_coverage: refusals in {len(tiles)} of {TILES} tiles")
        failed += 1
    if unmeasured:
        print(f"note: {unmeasured} refusals in the last {WINDOW} cycles were left unmeasured")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
