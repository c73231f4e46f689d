#!/usr/bin/env python3
"""Signal nets that couple onto clock nets more in a later extraction of a layout than in an earlier one."""

import argparse
import re
import sys


class SpefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path, clocks):
    """Each clock net's coupling in fF, by the net on the other side. Pin nodes are taken to their nets through
    every net's connection section, and each net section must end."""
    names = {}
    pin_nets = {}
    index_nets = {}
    raw = {}
    scale = None
    section = None
    net = None
    seen = set()
    try:
        handle = open(path)
    except OSError as error:
        raise SpefError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                units = {"PF": 1e3, "FF": 1.0}
                if len(fields) != 3 or fields[2] not in units:
                    raise SpefError(f"{where}: unparsed unit line: {line.strip()}")
                scale = float(fields[1]) * units[fields[2]]
            elif fields[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and re.fullmatch(r"\*\d+", fields[0]):
                if len(fields) != 2:
                    raise SpefError(f"{where}: unparsed name map line: {line.strip()}")
                names[fields[0]] = unescape(fields[1])
            elif section == "map" and not fields[0].startswith("*"):
                raise SpefError(f"{where}: unparsed name map line: {line.strip()}")
            elif fields[0] == "*D_NET":
                if net is not None:
                    raise SpefError(f"{where}: net section of {net} does not end")
                if len(fields) != 3 or fields[1] not in names and fields[1].startswith("*"):
                    raise SpefError(f"{where}: unparsed net line: {line.strip()}")
                net = names.get(fields[1], unescape(fields[1]))
                index_nets[fields[1]] = net
                section = "net"
                if net in clocks:
                    seen.add(net)
                    raw[net] = []
            elif net is None:
                section = None if fields[0].startswith("*") else section
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                net = None
                section = None
            elif section == "*CONN" and fields[0] in ("*I", "*P"):
                pin_nets[fields[1]] = net
            elif section == "*CAP" and net in raw and len(fields) == 4:
                try:
                    raw[net].append((fields[1], fields[2], float(fields[3])))
                except ValueError:
                    raise SpefError(f"{where}: unparsed capacitor: {line.strip()}")
            elif section == "*CAP" and len(fields) not in (3, 4):
                raise SpefError(f"{where}: unparsed capacitor: {line.strip()}")
    if net is not None:
        raise SpefError(f"{path}: net section of {net} does not end")
    if scale is None:
        raise SpefError(f"{path}: no capacitance unit")
    missing = sorted(clocks - seen)
    if missing:
        raise SpefError(f"{path}: {len(missing)} clock nets have no parasitics, {missing[0]} the first")

    def node_net(node):
        prefix = node.split(":")[0]
        if prefix in index_nets:
            return index_nets[prefix]
        if node in pin_nets:
            return pin_nets[node]
        raise SpefError(f"{path}: node {node} is on no net")

    found = {}
    for net, capacitors in raw.items():
        others = found.setdefault(net, {})
        for first, second, value in capacitors:
            nets = [node_net(first), node_net(second)]
            if net not in nets:
                raise SpefError(f"{path}: a coupling capacitor of {net} joins {nets[0]} and {nets[1]}")
            other = nets[1] if nets[0] == net else nets[0]
            others[other] = others.get(other, 0.0) + value * scale
    return found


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
        before = read_spef(args.before, clocks)
        after = read_spef(args.after, clocks)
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
    print(f"{len(nets)} signal nets couple onto clock nets by more than {args.threshold} fF over before")
    return 0


if __name__ == "__main__":
    sys.exit(main())
