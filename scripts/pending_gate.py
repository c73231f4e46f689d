#!/usr/bin/env python3
"""Judges a failed own check against its rows of signoff/pending. Each row's key is CHECK_KEY:ITEM and its reason
starts with the item's recorded figure. Exits 0 (open) only when every failing item has a row, none measures worse
than its row, and every row's item has a result in the log."""

import argparse
import re
import sys

# result lines of each check as (pattern, item, figure): each item's worst figure is compared with its row's
NUMBER = r"([+-]?\d+(?:\.\d+)?)"
PARSERS = {
    "checks:crosstalk_estimate": (False, [
        (re.compile(r"^(PASS|FAIL) crosstalk: (row|tile) (setup|hold) \S+ \S+: WNS " + NUMBER + " ps"),
         lambda match: f"{match[2]}_{match[3]}", 4)]),
    "checks:cut_ratio": (True, [
        (re.compile(r"^(PASS|FAIL) strip_cut: .*\(" + NUMBER + r"\), \d+ over"), lambda match: "ratio", 2)]),
    "checks:tile_model": (True, [
        (re.compile(r"^(FAIL) model_check: (tile|row) \S+ \S+ \S+: the model is kinder than flat timing .* most "
                    + NUMBER + " ps"), lambda match: match[2], 3),
        (re.compile(r"^(PASS) model_check: (tile|row): .* most kinder " + NUMBER + " ps"), lambda match: match[2], 3)]),
}


def read_rows(path, key):
    rows = {}
    with open(path) as pending:
        for number, line in enumerate(pending, 1):
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                raise ValueError(f"{path}:{number}: row {key} names no item")
            if not fields or not fields[0].startswith(key + ":"):
                continue
            item = fields[0][len(key) + 1:]
            match = re.match(r"\s*([+-]?\d+(?:\.\d+)?)", fields[1] if len(fields) > 1 else "")
            if not item or not match:
                raise ValueError(f"{path}:{number}: row {fields[0]} gives no item or no figure first")
            rows[item] = (float(match[1]), line.rstrip())
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True, choices=sorted(PARSERS))
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--status", type=int, required=True, help="exit status of the check")
    options = parser.parse_args()

    try:
        rows = read_rows(options.pending, options.key)
        with open(options.log) as log:
            lines = [line.rstrip() for line in log]
    except (OSError, ValueError) as error:
        print(f"FAIL pending: {error}")
        return 1

    larger_is_worse, patterns = PARSERS[options.key]
    results = {}
    unparsed = []
    for line in lines:
        for pattern, item_of, group in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            if line.startswith("FAIL"):
                unparsed.append(line)
            continue
        item, figure, passed = item_of(match), float(match[group]), match[1] == "PASS"
        if item in results:
            worst, all_passed = results[item]
            figure = max(figure, worst) if larger_is_worse else min(figure, worst)
            passed = passed and all_passed
        results[item] = (figure, passed)

    failures = []
    if not results:
        failures.append("no result line in the check's log")
    failures.extend(f"a failure that no row can stand for: {line}" for line in unparsed)
    opened = []
    for item, (figure, passed) in sorted(results.items()):
        if passed:
            if item in rows:
                failures.append(f"{options.key}:{item} passes ({figure}), so its row must go")
            continue
        if item not in rows:
            failures.append(f"{options.key}:{item} fails at {figure} with no row")
            continue
        recorded = rows[item][0]
        if figure > recorded if larger_is_worse else figure < recorded:
            failures.append(f"{options.key}:{item} measures {figure}, worse than its row's {recorded}")
        else:
            opened.append(f"{options.key}:{item} measures {figure}, its row records {recorded}")
    for item in sorted(rows):
        if item not in results:
            failures.append(f"{options.key}:{item} has a row but no result in the check's log")

    if options.status != 0 and not opened and not failures:
        failures.append(f"the check exited with {options.status} and no item failed")

    for text in opened:
        print(f"OPEN  {text}")
    for text in failures:
        print(f"FAIL  {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
