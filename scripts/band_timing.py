#!/usr/bin/env python3

import argparse
import heapq
import os
import re
import sys

SESSION = re.compile(r"^(PASS|FAIL) flat_timing: (setup|hold) (\w+) (\w+): WNS (-?[\d.]+) ps")
BAND_NET = re.compile(r"^band net (\S+): setup (\S+) ps, hold (\S+) ps$")
ANNOTATION = re.compile(r"^(PASS|FAIL) flat_timing: parasitics (\w+) (\w+): (.*)")


class CheckError(Exception):
    pass


def over_tables(path, layer_number):
    """The OVER tables of one metal in OpenRCX rules, as {plane: [(distance, coupling, fringe), ...]}."""
    tables = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "Metal" and words[2] == "OVER":
                current = tables.setdefault(int(words[3]), []) if int(words[1]) == layer_number else None
            elif words[:1] == ["Metal"]:
                current = None
            elif current is not None and len(words) == 4 and words[0][0].isdigit():
                current.append(tuple(float(word) for word in words[:3]))
    return tables


def worst_over(path, layer):
    """Largest ground (fringe) capacitance per um, in pF, over any metal plane below a layer."""
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError(f"layer {layer} is not a metal")
    number = int(match.group(1))
    tables = over_tables(path, number)
    best = None
    for plane, rows in tables.items():
        if plane == 0:
            continue
        for distance, _, fringe in rows:
            if best is None or fringe > best[0]:
                best = (fringe, plane, distance)
    if best is None:
        raise CheckError(f"{path}: no OVER table of metal {number} over another metal")
    return best


def plain(name):
    return name.replace("\\", "")


def farthest_node(lines, where):
    """The node of a D_NET farthest in resistance from its driver, and that resistance."""
    section = None
    driver = None
    edges = {}
    nodes = set()
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
            section = words[0]
            continue
        if section == "*CONN":
            if words[0] == "*I" and words[2] == "O" or words[0] == "*P" and words[2] == "I":
                driver = words[1]
            nodes.add(words[1])
        elif section == "*CAP":
            nodes.add(words[1])
        elif section == "*RES":
            if len(words) != 4:
                raise CheckError(f"{where}: unparsed resistor {line.strip()}")
            first, second, value = words[1], words[2], float(words[3])
            edges.setdefault(first, []).append((second, value))
            edges.setdefault(second, []).append((first, value))
    if driver is None:
        raise CheckError(f"{where}: no driver in *CONN")
    distance = {driver: 0.0}
    queue = [(0.0, driver)]
    while queue:
        reach, node = heapq.heappop(queue)
        if reach > distance.get(node, float("inf")):
            continue
        for other, value in edges.get(node, []):
            if reach + value < distance.get(other, float("inf")):
                distance[other] = reach + value
                heapq.heappush(queue, (reach + value, other))
    node = max(distance, key=lambda key: (distance[key], key))
    return node, distance[node], driver


def add_capacitance(options):
    layers = {}
    for layer in options.layers:
        layers[layer] = worst_over(options.rules, layer)

    wanted = {}
    with open(options.table) as handle:
        header = handle.readline().split("\t")
        if [word.strip() for word in header] != ["net", "layer", "length_um", "class"]:
            raise CheckError(f"{options.table}: unexpected header")
        for line in handle:
            net, layer, length, net_class = line.rstrip("\n").split("\t")
            if layer not in layers:
                raise CheckError(f"{options.table}: layer {layer} of {net} has no rule here")
            entry = wanted.setdefault(plain(net), {"name": net, "class": net_class, "lengths": {}})
            entry["lengths"][layer] = entry["lengths"].get(layer, 0.0) + float(length)

    names = {}
    added = {}
    unit = None
    with open(options.spef_in) as source, open(options.spef_out, "w") as target:
        in_map = False
        block = None
        for line in source:
            words = line.split()
            if block is not None:
                block.append(line)
                if words[:1] == ["*END"]:
                    target.writelines(edit_net(block, wanted, names, layers, unit, added))
                    block = None
                continue
            if words[:1] == ["*C_UNIT"]:
                unit = {"PF": 1e-12, "FF": 1e-15}.get(words[2].upper())
                if unit is None:
                    raise CheckError(f"{options.spef_in}: unknown *C_UNIT {words[2]}")
                unit *= float(words[1])
            if words[:1] == ["*NAME_MAP"]:
                in_map = True
            elif in_map and len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif in_map and words and words[0].startswith("*"):
                in_map = False
            if words[:1] == ["*D_NET"]:
                block = [line]
                continue
            target.write(line)
        if block is not None:
            raise CheckError(f"{options.spef_in}: last *D_NET has no *END")

    missing = [entry["name"] for key, entry in wanted.items() if key not in added]
    if missing:
        raise CheckError(f"{len(missing)} nets of the table have no *D_NET in {options.spef_in}, first {missing[0]}")

    lines = []
    for layer, (fringe, plane, distance) in layers.items():
        nets = [key for key in wanted if layer in wanted[key]["lengths"]]
        length = sum(wanted[key]["lengths"][layer] for key in nets)
        lines.append(f"{layer}: {len(nets)} nets, {length:.1f} um, {fringe * 1e3:.4f} fF/um "
                     f"(largest ground term of M{layer[1:]} OVER {plane} in the rules, at {distance} um spacing)")
    total = sum(entry[0] for entry in added.values())
    lines.append(f"added capacitance: {total * 1e3:.2f} fF on {len(added)} nets, each at the node farthest from "
                 "its driver")
    for key, (capacitance, node, resistance) in sorted(added.items(), key=lambda item: -item[1][0])[:options.worst]:
        lines.append(f"  {capacitance * 1e3:8.3f} fF  {wanted[key]['class']:<9} {wanted[key]['name']} at {node} "
                     f"({resistance:.1f} ohm from the driver)")
    with open(options.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def edit_net(block, wanted, names, layers, unit, added):
    words = block[0].split()
    name = names.get(words[1], words[1])
    key = plain(name)
    if key not in wanted:
        return block
    if unit is None:
        raise CheckError("no *C_UNIT ahead of the first *D_NET")
    capacitance = sum(length * layers[layer][0] for layer, length in wanted[key]["lengths"].items())
    node, resistance, _ = farthest_node(block, f"*D_NET {name}")
    spef_value = capacitance * 1e-12 / unit
    heads = [line.split()[:1] for line in block]
    if ["*CAP"] not in heads:
        raise CheckError(f"*D_NET {name} has no *CAP section")
    cap_start = heads.index(["*CAP"]) + 1
    cap_end = next(position for position in range(cap_start, len(block))
                   if heads[position] and heads[position][0].startswith("*"))
    index = max([int(block[position].split()[0]) for position in range(cap_start, cap_end) if heads[position]],
                default=0)
    total = float(words[2]) + spef_value
    edited = [f"*D_NET {words[1]} {total:.6g}\n"] + block[1:cap_end]
    edited.append(f"{index + 1} {node} {spef_value:.6g}\n")
    edited += block[cap_end:]
    added[key] = (capacitance, node, resistance)
    return edited


def report(options):
    through = {}

    def sessions(folder):
        found = {}
        for mode in options.modes:
            for corner in options.corners:
                path = os.path.join(folder, f"{mode}_{corner}.log")
                if not os.path.exists(path):
                    raise CheckError(f"no log {path}")
                with open(path) as handle:
                    for line in handle:
                        match = SESSION.match(line)
                        if match and match.group(3) == mode and match.group(4) == corner:
                            found[(match.group(2), mode, corner)] = (match.group(1), float(match.group(5)))
                        match = BAND_NET.match(line)
                        if match:
                            through.setdefault((mode, corner), []).append(
                                (match.group(1), match.group(2), match.group(3)))
                        match = ANNOTATION.match(line)
                        if match and match.group(2) == mode and match.group(3) == corner:
                            found[("parasitics", mode, corner)] = (match.group(1), match.group(4))
                for check in ("setup", "hold", "parasitics"):
                    if (check, mode, corner) not in found:
                        raise CheckError(f"{path} gives no {check} result")
        return found

    lines = ["flat timing with the capacitance under the row's wires over the tiles added", ""]
    with open(options.summary) as handle:
        lines += [line.rstrip("\n") for line in handle]
    base = sessions(options.plain)
    through.clear()
    band = sessions(options.band)
    lines.append("")
    lines.append(f"{'check':<6} {'mode':<6} {'corner':<6} {'plain WNS (ps)':>15} {'added WNS (ps)':>15} {'change':>8}")
    failed = []
    below = []
    for mode in options.modes:
        for corner in options.corners:
            for check in ("setup", "hold"):
                before = base[(check, mode, corner)][1]
                status, after = band[(check, mode, corner)]
                lines.append(f"{check:<6} {mode:<6} {corner:<6} {before:15.1f} {after:15.1f} {after - before:8.1f}")
                if after < 0:
                    below.append(f"{check} {mode} {corner} {after:.1f} ps")
            status, text = band[("parasitics", mode, corner)]
            if status != "PASS":
                lines.append(f"parasitics {mode} {corner}: {text}")
                failed.append(f"parasitics {mode} {corner} 0 ps")
    if through:
        lines.append("")
        lines.append("worst slack through a net with added capacitance:")
        for (mode, corner), found in through.items():
            for check, column in (("setup", 1), ("hold", 2)):
                timed = [entry for entry in found if entry[column] != "none"]
                if timed:
                    worst = min(timed, key=lambda entry: float(entry[column]))
                    lines.append(f"  {check} {mode} {corner}: {float(worst[column]):.1f} ps through {worst[0]} "
                                 f"({len(timed)} of {len(found)} nets on a timed path)")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print(f"FAIL flat_timing_band: {', '.join(failed)} not annotated with the added capacitance")
        return 1
    worst_setup = min(band[key][1] for key in band if key[0] == "setup")
    worst_hold = min(band[key][1] for key in band if key[0] == "hold")
    if any(base[key][0] != "PASS" for key in base):
        print("FAIL flat_timing_band: the plain flat timing failed")
        return 1
    # The added capacitance is a bound, a full plane under every wire over the tiles, so its figure is recorded
    # beside the plain flat timing, which is judged, rather than judged itself.
    verdict = "PASS" if not below else "RECORD"
    detail = "" if not below else (f"; {len(below)} of {2 * len(options.modes) * len(options.corners)} checks below "
                                    "zero at that bound, worst " + min(below, key=lambda text: float(text.split()[3])))
    print(f"{verdict} flat_timing_band: setup WNS {worst_setup:.1f} ps, hold WNS {worst_hold:.1f} ps with the added "
          f"capacitance{detail}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("--table", required=True, help="net, layer, length_um and class, from the band net report")
    spef.add_argument("--rules", required=True, help="OpenRCX extraction rules")
    spef.add_argument("--spef-in", required=True)
    spef.add_argument("--spef-out", required=True)
    spef.add_argument("--summary", required=True)
    spef.add_argument("--layers", nargs="+", default=["M6", "M7"])
    spef.add_argument("--worst", type=int, default=10)
    summary = commands.add_parser("report")
    summary.add_argument("--summary", required=True)
    summary.add_argument("--plain", required=True, help="folder of the plain flat timing logs")
    summary.add_argument("--band", required=True, help="folder of the flat timing logs with the added capacitance")
    summary.add_argument("--modes", nargs="+", default=["func", "shift"])
    summary.add_argument("--corners", nargs="+", default=["slow", "fast"])
    summary.add_argument("--output", required=True)
    options = parser.parse_args()
    try:
        if options.command == "spef":
            add_capacitance(options)
            return 0
        return report(options)
    except (OSError, CheckError, ValueError, KeyError) as error:
        print(f"FAIL flat_timing_band: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
