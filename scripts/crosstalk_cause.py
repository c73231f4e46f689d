#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time

from band_timing import plain
from cut_report import ReadError, lef_statements, net_wires, read_lef, via_shapes
from flat_def import FlatError, parse_net

HEADER = ["level", "mode", "corner", "check", "endpoint", "slack", "nets"]
CLASSES = (
    ("over", "row nets over the tiles"),
    ("strip", "strip nets"),
    ("tile", "tile nets"),
)
ROUTE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
DEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
CAP_UNITS = {"PF": 1e3, "FF": 1.0}


def read_endpoints(path):
    endpoints = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise ReadError(f"{path}: header {header}, expected {HEADER}")
        for number, line in enumerate(handle, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise ReadError(f"{path}: line {number} has {len(fields)} fields")
            record = dict(zip(HEADER, fields))
            try:
                record["slack"] = float(record["slack"])
            except ValueError:
                raise ReadError(f"{path}: line {number}: slack {record['slack']!r} is not a number") from None
            record["nets"] = [plain(name) for name in record["nets"].split()]
            if not record["nets"]:
                raise ReadError(f"{path}: line {number} names no net")
            endpoints.append(record)
    if not endpoints:
        raise ReadError(f"{path}: no endpoint")
    return endpoints


def read_pitches(path):
    """Track pitch of each routing layer of a LEF, in um, across its preferred direction."""
    pitches = {}
    layer = None
    direction = None
    for tokens, terminated in lef_statements(path):
        if tokens[0] == "LAYER" and not terminated:
            layer, direction = tokens[1], None
        elif layer and tokens[0] == "END" and tokens[1:] == [layer]:
            layer = None
        elif layer and tokens[0] == "DIRECTION":
            direction = tokens[1]
        elif layer and tokens[0] == "PITCH" and terminated:
            values = [float(value) for value in tokens[1:]]
            # a pair is the x and the y pitch, and horizontal tracks step in y
            pitches[layer] = values[1] if len(values) == 2 and direction == "HORIZONTAL" else values[0]
    if not pitches:
        raise ReadError(f"{path}: no PITCH")
    return pitches


# parasitics

def read_spef(path, wanted):
    """Total and coupling capacitance of the wanted nets, in fF, with the coupling to each neighbour."""
    names = {}
    pins = {}
    found = {}
    scale = None
    section = None
    net_key = None
    record = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            head = line[:1]
            if head == "\n":
                continue
            if head == "*":
                words = line.split()
                keyword = words[0]
                if keyword == "*D_NET":
                    if len(words) != 3:
                        raise ReadError(f"{path}:{number}: unparsed {line.strip()}")
                    if scale is None:
                        raise ReadError(f"{path}: *D_NET before *C_UNIT")
                    net_key = words[1]
                    name = plain(names.get(net_key, net_key))
                    section = "*D_NET"
                    record = None
                    if name in wanted:
                        record = {"key": net_key, "total": float(words[2]) * scale, "ground": 0.0, "sum": 0.0,
                                  "couplings": [], "line": number}
                        found[name] = record
                    continue
                if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = keyword
                    continue
                if keyword == "*END":
                    section = None
                    continue
                if section == "*CONN":
                    if keyword == "*I" and len(words) >= 3:
                        pins[words[1]] = net_key
                    elif keyword not in ("*P", "*N") and record is not None:
                        raise ReadError(f"{path}:{number}: unparsed connection {line.strip()}")
                    continue
                if section == "*NAME_MAP":
                    if len(words) == 2:
                        names[keyword] = words[1]
                        continue
                    section = None
                if keyword == "*NAME_MAP":
                    section = "*NAME_MAP"
                elif keyword == "*C_UNIT":
                    scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                elif section in ("*CAP", "*RES") and record is not None:
                    raise ReadError(f"{path}:{number}: unparsed line in {section}: {line.strip()}")
                continue
            if record is None or section not in ("*CAP", "*RES", "*INDUC"):
                if section in ("*CONN", "*CAP", "*RES") and record is not None:
                    raise ReadError(f"{path}:{number}: unparsed line in {section}: {line.strip()}")
                continue
            words = line.split()
            if not words:
                continue
            try:
                if section == "*CAP" and len(words) == 3:
                    value = float(words[2]) * scale
                    record["ground"] += value
                elif section == "*CAP" and len(words) == 4:
                    value = float(words[3]) * scale
                    record["couplings"].append((words[1], words[2], value))
                elif section == "*RES" and len(words) == 4:
                    float(words[3])
                    continue
                else:
                    raise ValueError
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed line in {section}: {line.strip()}") from None
            record["sum"] += value
    if scale is None:
        raise ReadError(f"{path}: no *C_UNIT")

    def net_of(node):
        if ":" in node:
            prefix, _, suffix = node.rpartition(":")
            if not suffix.isdigit():
                key = pins.get(node)
                if key is None:
                    raise ReadError(f"{path}: node {node} is on no net's *CONN")
                return plain(names.get(key, key))
            node = prefix
        return plain(names.get(node, node))

    for name, record in found.items():
        if abs(record["sum"] - record["total"]) > 1e-3 * max(record["total"], 1e-3):
            raise ReadError(f"{path}:{record['line']}: {name} totals {record['total']:.4f} fF, its *CAP lines "
                            f"{record['sum']:.4f} fF")
        neighbours = {}
        for first, second, value in record["couplings"]:
            nets = (net_of(first), net_of(second))
            if nets[0] == name:
                other = nets[1]
            elif nets[1] == name:
                other = nets[0]
            else:
                raise ReadError(f"{path}: coupling {first} {second} in {name} names neither node on it")
            neighbours[other] = neighbours.get(other, 0.0) + value
        record["neighbours"] = neighbours
        record["coupling"] = record["total"] - record["ground"]
        del record["couplings"]
    return found


# layout

def read_routes(path, wanted, library):
    """Routed wires of the wanted nets, as centre lines in um with their widths, and each net's rule."""
    units = None
    vias = {}
    rules = {}
    routes = {}
    section = None
    block = []
    current = None
    seen = 0
    declared = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if current is not None:
                if current[1] is not None:
                    current[1].append(line)
                if line.rstrip().endswith(";"):
                    if current[1] is not None:
                        routes[current[0]] = "".join(current[1])
                    current = None
                continue
            stripped = line.strip()
            if not stripped:
                continue
            if section == "NETS":
                if stripped.startswith("- "):
                    seen += 1
                    name = plain(stripped.split(None, 2)[1])
                    current = (name, [line] if name in wanted else None)
                    if stripped.endswith(";"):
                        if current[1] is not None:
                            routes[name] = line
                        current = None
                elif stripped == "END NETS":
                    break
                else:
                    raise ReadError(f"{path}:{number}: unparsed line in NETS: {stripped[:80]}")
                continue
            if section in ("VIAS", "NONDEFAULTRULES"):
                if stripped == f"END {section}":
                    tokens = DEF_TOKEN.findall("".join(block))
                    statement = []
                    for token in tokens:
                        if token != ";":
                            statement.append(token)
                            continue
                        where = f"{path}: {section} {statement[1] if len(statement) > 1 else ''}"
                        if len(statement) < 2 or statement[0] != "-":
                            raise ReadError(f"{where}: unparsed statement")
                        if section == "VIAS":
                            vias[statement[1]] = via_shapes(statement, where)
                        else:
                            rules[statement[1]] = rule_widths(statement, where)
                        statement = []
                    if statement:
                        raise ReadError(f"{path}: {section} ends inside a statement")
                    section = None
                else:
                    block.append(line)
                continue
            if section is not None:
                if stripped == f"END {section}":
                    section = None
                continue
            words = stripped.split()
            if words[0] == "UNITS":
                units = int(words[3])
                for name, shapes in library["vias"].items():
                    vias.setdefault(name, [(layer, tuple(round(value * units) for value in rect))
                                           for layer, rect in shapes])
            elif words[0] in ("VIAS", "NONDEFAULTRULES"):
                section = words[0]
                block = []
            elif words[0] == "NETS":
                section = "NETS"
                declared = int(words[1])
            elif len(words) == 3 and words[2] == ";" and words[1].isdigit():
                section = words[0]
    if units is None:
        raise ReadError(f"{path}: no UNITS")
    if section != "NETS" or current is not None:
        raise ReadError(f"{path}: no NETS section, or it has no END")
    if seen != declared:
        raise ReadError(f"{path}: NETS declares {declared} nets and holds {seen}")

    nets = {}
    for name, text in routes.items():
        where = f"{path}: net {name}"
        try:
            _, _, found, wiring = parse_net(text, False, where)
        except FlatError as error:
            raise ReadError(str(error)) from None
        tokens = DEF_TOKEN.findall(wiring)
        for index, token in enumerate(tokens[:-1]):
            if token == "+" and tokens[index + 1] not in ROUTE_STATUS:
                raise ReadError(f"{where}: unparsed property {tokens[index + 1]} after its routing")
        rule = found.get("NONDEFAULTRULE", [None])[0]
        if rule is not None and rule not in rules:
            raise ReadError(f"{where}: rule {rule} is not in NONDEFAULTRULES")
        widths = rules.get(rule, {})
        wires = []
        for layer, x0, y0, x1, y1 in net_wires(tokens, 0, vias, library, where) if tokens else []:
            width = widths.get(layer)
            if width is None:
                width = library["layers"].get(layer, {}).get("width")
                if width is None:
                    raise ReadError(f"{where}: layer {layer} has no width in the LEF")
            else:
                width /= units
            wires.append((layer, x0 / units, y0 / units, x1 / units, y1 / units, width))
        nets[name] = {"wires": wires, "rule": rule}
    return nets


def rule_widths(tokens, where):
    widths = {}
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] == "LAYER":
            if tokens[index + 3] != "WIDTH":
                raise ReadError(f"{where}: unparsed layer rule {' '.join(tokens[index:index + 8])}")
            widths[tokens[index + 2]] = int(tokens[index + 4])
            index += 5
        elif tokens[index] == "+":
            index += 2
        else:
            index += 1
    return widths


def lengths(wires):
    per_layer = {}
    for layer, x0, y0, x1, y1, _ in wires:
        per_layer[layer] = per_layer.get(layer, 0.0) + (x1 - x0) + (y1 - y0)
    return per_layer


def longest_run(wires, others, pitches):
    """Longest stretch over which a wire of one net runs beside a wire of the other on the same layer, with
    centres at most one pitch plus both widths apart. Pieces of one track that touch are one run. Returns
    (length, layer, centre distance), lengths in um."""
    pieces = {}
    for layer, x0, y0, x1, y1, width in wires:
        horizontal = y0 == y1
        if x0 == x1 and y0 == y1:
            continue
        for other_layer, u0, v0, u1, v1, other_width in others:
            if other_layer != layer or (v0 == v1) != horizontal or (u0 == u1 and v0 == v1):
                continue
            if layer not in pitches:
                raise ReadError(f"layer {layer} has no PITCH in the LEF")
            reach = pitches[layer] + width + other_width
            if horizontal:
                distance, low, high = abs(v0 - y0), max(x0, u0), min(x1, u1)
                key = (layer, y0, v0)
            else:
                distance, low, high = abs(u0 - x0), max(y0, v0), min(y1, v1)
                key = (layer, x0, u0)
            if distance <= reach + 1e-6 and high > low:
                pieces.setdefault(key, []).append((low, high))
    best = (0.0, None, None)
    for (layer, mine, theirs), spans in pieces.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:] + [(float("inf"), float("inf"))]:
            if low <= end + 1e-6:
                end = max(end, high)
                continue
            if end - start > best[0]:
                best = (end - start, layer, abs(mine - theirs))
            start, end = low, high
    return best


# report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--endpoints", required=True, help="failing endpoints, one a line, with the nets of the path")
    parser.add_argument("--lef", required=True, help="technology LEF, for widths, pitches and vias")
    parser.add_argument("--row-def", help="the row with the tiles' routed metal in place")
    parser.add_argument("--row-spef", help="its parasitics")
    parser.add_argument("--band-table", help="row nets in the bands and over the tiles, from band_nets.py")
    parser.add_argument("--tile-def")
    parser.add_argument("--tile-spef")
    parser.add_argument("--row-level", default="mcol_row")
    parser.add_argument("--tile-level", default="mcol_tile")
    parser.add_argument("--tile-prefix", default=r"g_tile\[\d+\]\.u_tile/",
                        help="pattern that starts a tile's own net at the row level")
    parser.add_argument("--worst", type=int, default=5, help="endpoints described in each class")
    parser.add_argument("--neighbours", type=int, default=3, help="neighbours listed for each net")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = []
    started = time.time()

    def fail(message):
        lines.append(f"FAIL crosstalk_cause: {message}")
        print(lines[-1])
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return 1

    try:
        for path, label in ((options.endpoints, "endpoint table"), (options.lef, "technology LEF")):
            if not os.path.isfile(path):
                raise ReadError(f"{label} {path} is missing")
        endpoints = read_endpoints(options.endpoints)
        library = {"layers": {}, "vias": {}, "macros": {}}
        read_lef(options.lef, library)
        pitches = read_pitches(options.lef)
        levels = {}
        for level, def_path, spef_path in ((options.row_level, options.row_def, options.row_spef),
                                           (options.tile_level, options.tile_def, options.tile_spef)):
            levels[level] = (def_path, spef_path)
        for endpoint in endpoints:
            if endpoint["level"] not in levels:
                raise ReadError(f"endpoint {endpoint['endpoint']} is of level {endpoint['level']}, which is neither "
                                f"{options.row_level} nor {options.tile_level}")
        used = sorted({endpoint["level"] for endpoint in endpoints})
        for level in used:
            for path, option in zip(levels[level], ("def", "spef")):
                if not path:
                    raise ReadError(f"no --{'row' if level == options.row_level else 'tile'}-{option} for the "
                                    f"endpoints of {level}")
                if not os.path.isfile(path):
                    raise ReadError(f"{path} is missing")
        over = set()
        if options.row_level in used:
            if not options.band_table or not os.path.isfile(options.band_table):
                raise ReadError(f"band table {options.band_table} is missing")
            with open(options.band_table) as handle:
                header = handle.readline().rstrip("\n").split("\t")
                if header[:2] != ["net", "layer"]:
                    raise ReadError(f"{options.band_table}: unexpected header {header}")
                for line in handle:
                    over.add(plain(line.split("\t")[0]))
    except (OSError, ReadError, ValueError, IndexError) as error:
        return fail(str(error))

    tile_net = re.compile(options.tile_prefix)

    def class_of(level, net):
        if level == options.tile_level or tile_net.match(net):
            return "tile"
        return "over" if net in over else "strip"

    # parasitics of the paths' nets, then routes of each worst net and its neighbours
    parasitics = {}
    routes = {}
    try:
        for level in used:
            wanted = {net for endpoint in endpoints if endpoint["level"] == level for net in endpoint["nets"]}
            parasitics[level] = read_spef(levels[level][1], wanted)
            for endpoint in endpoints:
                if endpoint["level"] != level:
                    continue
                known = [net for net in endpoint["nets"] if net in parasitics[level]]
                endpoint["worst"] = max(known, key=lambda net: parasitics[level][net]["coupling"]) if known else None
            needed = set(wanted)
            for endpoint in endpoints:
                if endpoint["level"] == level and endpoint["worst"]:
                    found = parasitics[level][endpoint["worst"]]["neighbours"]
                    needed.update(sorted(found, key=found.get, reverse=True)[:options.neighbours])
            routes[level] = read_routes(levels[level][0], needed, library)
            for endpoint in endpoints:
                if endpoint["level"] != level:
                    continue
                missing = [net for net in endpoint["nets"]
                           if net not in parasitics[level] and net not in routes[level]]
                if missing:
                    raise ReadError(f"{endpoint['endpoint']} ({level}): net {missing[0]} is neither in "
                                    f"{levels[level][1]} nor in {levels[level][0]}")
                if endpoint["worst"] is None:
                    raise ReadError(f"{endpoint['endpoint']} ({level}): no net of its path is in {levels[level][1]}")
    except (OSError, ReadError, ValueError, IndexError, KeyError) as error:
        return fail(str(error))

    # tables per class
    lines.append(f"crosstalk causes of {len(endpoints)} endpoints from {options.endpoints}")
    for level in used:
        lines.append(f"{level}: layout {levels[level][0]}, parasitics {levels[level][1]}")
    lines.append("Each endpoint is classed by the net of its path with the largest coupling capacitance. A run is the "
                 "longest stretch of two nets' wires on one layer with centres at most one LEF pitch plus both widths "
                 "apart, which at the default width takes in the next track and the one after it.")
    lines.append("")
    counts = {}
    unrouted = set()
    for key, title in CLASSES:
        members = sorted((endpoint for endpoint in endpoints if class_of(endpoint["level"], endpoint["worst"]) == key),
                         key=lambda endpoint: endpoint["slack"])
        counts[key] = len(members)
        checks = sorted({endpoint["check"] for endpoint in members}, key=lambda check: (check != "setup", check))
        split = [(check, [endpoint for endpoint in members if endpoint["check"] == check]) for check in checks]
        shown = [endpoint for _, group in split for endpoint in group[:options.worst]]
        lines.append(f"{title}: {len(members)} endpoints"
                     + (" (" + ", ".join(f"{len(group)} {check}" for check, group in split) + ")" if split else "")
                     + (f", the {options.worst} worst of each check below" if len(shown) < len(members) else ""))
        if not members:
            lines.append("")
            continue
        lines.append(f"  {'slack (ps)':>10}  {'check':<19} {'total (fF)':>10} {'coupling':>9} {'share':>6}  "
                     f"endpoint / worst net")
        for endpoint in shown:
            found = parasitics[endpoint["level"]][endpoint["worst"]]
            check = f"{endpoint['check']} {endpoint['mode']} {endpoint['corner']}"
            lines.append(f"  {endpoint['slack']:10.1f}  {check:<19} {found['total']:10.2f} {found['coupling']:9.2f} "
                         f"{found['coupling'] / found['total'] if found['total'] else 0.0:6.1%}  {endpoint['endpoint']}")
            lines.append(f"  {'':10}  {'':19} {'':10} {'':9} {'':6}  {endpoint['worst']}")
        described = []
        for endpoint in shown:
            pair = (endpoint["level"], endpoint["worst"])
            if pair not in described:
                described.append(pair)
        for level, net in described:
            found = parasitics[level][net]
            wires = routes[level].get(net)
            lines.append("")
            lines.append(f"  {net} ({level})")
            if wires is None:
                unrouted.add(net)
                lines.append("    no routed wire in the layout")
            else:
                per_layer = lengths(wires["wires"])
                lines.append("    wire: " + (", ".join(f"{layer} {length:.2f} um" for layer, length in sorted(
                    per_layer.items(), key=lambda item: int(re.sub(r"\D", "", item[0]) or 0))) or "none")
                    + (f" (rule {wires['rule']})" if wires["rule"] else ""))
            lines.append(f"    {'neighbour':<52} {'coupling (fF)':>13} {'run (um)':>9} {'layer':>6} {'apart (um)':>10}")
            ranked = sorted(found["neighbours"].items(), key=lambda item: item[1], reverse=True)
            for other, value in ranked[:options.neighbours]:
                other_wires = routes[level].get(other)
                if wires is None or other_wires is None:
                    if other_wires is None:
                        unrouted.add(other)
                    lines.append(f"    {other:<52} {value:13.3f} {'no route':>9}")
                    continue
                length, layer, apart = longest_run(wires["wires"], other_wires["wires"], pitches)
                if layer is None:
                    lines.append(f"    {other:<52} {value:13.3f} {'none':>9}")
                else:
                    lines.append(f"    {other:<52} {value:13.3f} {length:9.2f} {layer:>6} {apart:10.3f}")
            rest = sum(value for _, value in ranked[options.neighbours:])
            lines.append(f"    {len(ranked) - min(len(ranked), options.neighbours)} further neighbours, {rest:.3f} fF")
        lines.append("")

    if unrouted:
        lines.append(f"nets with parasitics and no routed wire: {', '.join(sorted(unrouted))}")
    summary = ", ".join(f"{counts[key]} {title}" for key, title in CLASSES)
    lines.append(f"PASS crosstalk_cause: {len(endpoints)} endpoints sorted ({summary}) in {time.time() - started:.0f} s")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
