#!/usr/bin/env python3
"""Signal nets whose coupling capacitance onto the clock nets grew from one extraction of a layout to a later one.

Reads two SPEF files of the same design and the names of its clock nets, one a line, and writes the signal nets
that couple onto some clock net by more than --threshold femtofarads over what they did before, one a line, with
a summary line for each clock net whose coupling grew. Exits 1 on a file that it can't read or parse.
"""

import argparse
import re
import sys


class SpefError(Exception):
    pass


def resolve(names, token, path, number):
    """A node's net name: an index through the name map, or the name itself."""
    if token.startswith("*"):
        if token not in names:
            raise SpefError(f"{path}:{number}: {token} is not in the name map")
        return names[token]
    return re.sub(r"\\(.)", r"\1", token)


def couplings(path, clocks):
    """{clock net: {other net: coupling in fF}} from the net sections of a SPEF file."""
    names = {}
    found = {}
    seen = set()
    units = None
    current = None
    in_map = False
    in_cap = False
    try:
        handle = open(path)
    except OSError as error:
        raise SpefError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = {"PF": 1e3, "FF": 1.0}
                if len(fields) != 3 or fields[2] not in scale:
                    raise SpefError(f"{path}:{number}: unparsed unit line: {line.strip()}")
                units = float(fields[1]) * scale[fields[2]]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and len(line) > 1 and line[1].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = re.sub(r"\\(.)", r"\1", value.strip())
                    continue
                if not line.strip():
                    continue
                if not line.startswith("*"):
                    raise SpefError(f"{path}:{number}: unparsed name map line: {line.strip()}")
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise SpefError(f"{path}:{number}: unparsed net line: {line.strip()}")
                name = resolve(names, fields[1], path, number)
                current = name if name in clocks else None
                if current is not None:
                    seen.add(name)
                in_cap = False
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and line.strip():
                fields = line.split()
                if len(fields) == 4:
                    nodes = [resolve(names, field.split(":")[0], path, number) for field in fields[1:3]]
                    other = nodes[1] if nodes[0] == current else nodes[0]
                    try:
                        value = float(fields[3])
                    except ValueError:
                        raise SpefError(f"{path}:{number}: unparsed capacitor: {line.strip()}")
                    found.setdefault(current, {})
                    found[current][other] = found[current].get(other, 0.0) + value
                elif len(fields) != 3:
                    raise SpefError(f"{path}:{number}: unparsed capacitor: {line.strip()}")
    if units is None:
        raise SpefError(f"{path}: no capacitance unit")
    if not names:
        raise SpefError(f"{path}: no name map")
    missing = sorted(clocks - seen)
    if missing:
        raise SpefError(f"{path}: {len(missing)} clock nets have no parasitics, {missing[0]} the first")
    return {clock: {other: value * units for other, value in others.items()} for clock, others in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--clocks", required=True, help="file with one clock net name a line")
    parser.add_argument("--threshold", type=float, default=0.01, help="least growth that counts, in fF")
    parser.add_argument("--output", required=True, help="file for the nets found, one a line")
    args = parser.parse_args()
    try:
        with open(args.clocks) as handle:
            clocks = {line.strip() for line in handle if line.strip()}
        if not clocks:
            raise SpefError(f"{args.clocks}: no clock net")
        before = couplings(args.before, clocks)
        after = couplings(args.after, clocks)
    except (OSError, SpefError) as error:
        print(f"FAIL clock_coupling: {error}")
        return 1
    nets = set()
    for clock in sorted(after):
        grown = []
        for other, value in after[clock].items():
            if other in clocks:
                continue
            gain = value - before.get(clock, {}).get(other, 0.0)
            if gain > args.threshold:
                grown.append((other, gain))
        if grown:
            total = sum(after[clock].values()) - sum(before.get(clock, {}).values())
            print(f"clock net {clock}: coupling {total:+.3f} fF, grown from "
                  + ", ".join(f"{other} {gain:+.3f} fF" for other, gain in sorted(grown)))
            nets.update(other for other, _ in grown)
    with open(args.output, "w") as handle:
        for net in sorted(nets):
            handle.write(net + "\n")
    print(f"clock_coupling: {len(nets)} signal nets couple onto clock nets by more than {args.threshold} fF over before")
    return 0


if __name__ == "__main__":
    sys.exit(main())
