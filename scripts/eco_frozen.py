#!/usr/bin/env python3
"""Write the ECO row's [frozen] exceptions from the ECO stage's own lists, or check them.

The exceptions are the start cells that the ECO swept (the old next-state
cones of the changed registers) and the new flops, which join the clock tree.
"""

import argparse
import re
import sys


def plain(name):
    """A name as sign-off prints it, without the database's escapes."""
    return name.replace("\\", "")


def exceptions(removed_path, report_path):
    with open(removed_path) as handle:
        removed = sorted(plain(line.strip()) for line in handle if line.strip())
    flops = []
    with open(report_path) as handle:
        for line in handle:
            match = re.match(r"\S+ scan: (\S+) ends chain", line)
            if match:
                flops.append(plain(match.group(1)))
    if not removed or not flops:
        sys.exit(f"eco frozen: no removed cells or no new flops in {removed_path} and {report_path}")
    return removed, sorted(flops)


def render(removed, flops):
    lines = [
        "# written by scripts/eco_frozen.py from the ECO stage's lists of swept cells and new flops",
        "[frozen]",
        "except = [",
        f"  # the {len(flops)} new flops, which join the clock tree on their twins' leaf nets",
    ]
    lines += [f'  "{name}",' for name in flops]
    lines.append(f"  # the {len(removed)} start cells of the changed registers' old cones, which the ECO sweeps")
    lines += [f'  "{name}",' for name in removed]
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    text = render(*exceptions(arguments.removed, arguments.report))
    if arguments.check:
        try:
            with open(arguments.config) as handle:
                committed = handle.read()
        except FileNotFoundError:
            sys.exit(f"{arguments.config} is missing")
        if committed != text:
            sys.exit(f"{arguments.config}: the exceptions differ from the ECO stage's lists")
        print(f"{arguments.config}: the exceptions match the ECO stage's lists")
        return
    with open(arguments.config, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
