#!/usr/bin/env python3

import argparse
import re
import sys
import time

HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_GROUPS = {"ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA"}
SPECIAL_PATH_KEYS = {"SHAPE", "MASK", "STYLE"}
NET_PROPERTIES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"}
COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED"}
TOKEN = re.compile(r'"[^"]*"|[^\s]+')
WIRE_START = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
SPECIAL_START = re.compile(r"\+ (ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA)\b")


class FlatError(Exception):
    pass


def read_def(path):
    """Header lines and sections of a DEF; each section is its count, header line and statements as text."""
    header = []
    sections = {}
    order = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    count = len(lines)
    while index < count:
        line = lines[index]
        index += 1
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head in SECTIONS and len(words) == 3 and words[2] == ";":
            statements = []
            current = []
            while True:
                if index >= count:
                    raise FlatError(f"{path}: section {head} has no END")
                line = lines[index]
                index += 1
                stripped = line.strip()
                if not current and stripped == f"END {head}":
                    break
                if not stripped:
                    continue
                if not current and not stripped.startswith("- "):
                    raise FlatError(f"{path}: unparsed line in {head}: {stripped[:80]}")
                current.append(line)
                if stripped.endswith(";"):
                    statements.append("\n".join(current))
                    current = []
            if len(statements) != int(words[1]):
                raise FlatError(f"{path}: {head} declares {words[1]} statements and holds {len(statements)}")
            if head in sections:
                raise FlatError(f"{path}: section {head} appears twice")
            sections[head] = statements
            order.append(head)
        elif head in SECTIONS or head.startswith("END") and head != "END":
            raise FlatError(f"{path}: unparsed line: {line.strip()[:80]}")
        elif head == "END" and words[1:] == ["DESIGN"]:
            return header, sections, order
        elif head in HEADER_STATEMENTS:
            if not line.rstrip().endswith(";"):
                raise FlatError(f"{path}: statement over several lines: {line.strip()[:80]}")
            header.append((head, line))
        else:
            raise FlatError(f"{path}: DEF statement {head} is not handled")
    raise FlatError(f"{path}: no END DESIGN")


def header_value(header, key, path):
    found = [line for head, line in header if head == key]
    if len(found) != 1:
        raise FlatError(f"{path}: {len(found)} {key} statements")
    return found[0].split()[1:-1]


def statement_name(statement):
    return statement.split(None, 2)[1]


def definitions(statements):
    """Named definitions (vias, rules) with their text normalized for comparison."""
    return {statement_name(text): " ".join(text.split()[2:]) for text in statements}


def merge_definitions(kind, row, tile, tile_name):
    """Tile definitions to add to the row's, and the new names of those whose name clashes."""
    rows = definitions(row)
    added = []
    renamed = {}
    for text in tile:
        name = statement_name(text)
        body = " ".join(text.split()[2:])
        if name not in rows:
            added.append(text)
        elif rows[name] != body:
            new_name = f"{tile_name}_{name}"
            if new_name in rows:
                raise FlatError(f"{kind} {name} of the tile clashes with the row's, and so does {new_name}")
            renamed[name] = new_name
            added.append(text.replace(f"- {name} ", f"- {new_name} ", 1))
    return added, renamed


def connections(tokens, start, where):
    """( component pin ) pairs from tokens[start] up to the first '+', and the index there."""
    pairs = []
    index = start
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise FlatError(f"{where}: unparsed connection at {' '.join(tokens[index:index + 6])}")
        pairs.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return pairs, index


def properties(tokens, index, allowed, where):
    found = {}
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise FlatError(f"{where}: unparsed property at {' '.join(tokens[index:index + 6])}")
        key = tokens[index + 1]
        if key not in allowed:
            raise FlatError(f"{where}: net property {key} is not handled")
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        found[key] = tokens[index + 2:end]
        index = end
    return found


def compile_path(tokens, where, vias, rules):
    """A wiring path as a format string and the coordinates it translates. Points of two or three values are
    absolute and move with the tile; RECT offsets of four values are relative to the last point and do not."""
    out = []
    values = []
    axes = []
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "(":
            end = index + 1
            while end < count and tokens[end] != ")":
                end += 1
            if end == count:
                raise FlatError(f"{where}: unclosed point in {' '.join(tokens[:12])}")
            inner = tokens[index + 1:end]
            if len(inner) in (2, 3):
                out.append("(")
                for axis, value in zip("xy", inner[:2]):
                    if value == "*":
                        out.append("*")
                    else:
                        out.append("%d")
                        values.append(int(value))
                        axes.append(axis)
                out.extend(inner[2:])
                out.append(")")
            elif len(inner) == 4:
                out.extend(["("] + inner + [")"])
            else:
                raise FlatError(f"{where}: unparsed point ( {' '.join(inner)} )")
            index = end + 1
            continue
        if token in vias:
            token = vias[token]
        elif index > 0 and tokens[index - 1] == "TAPERRULE" and token in rules:
            token = rules[token]
        out.append(token.replace("%", "%%"))
        index += 1
    return " ".join(out), tuple(values), "".join(axes)


def split_paths(tokens, special, where):
    """Wiring tokens cut into paths at NEW and at each '+ status' group; paths keep their leading keyword."""
    paths = []
    current = []
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "NEW":
            if current:
                paths.append(current)
            current = ["NEW"]
            index += 1
            continue
        if token == "+":
            key = tokens[index + 1] if index + 1 < count else ""
            if (special and key in SPECIAL_GROUPS) or (not special and key in WIRE_STATUS):
                if current:
                    paths.append(current)
                current = ["+", key]
                index += 2
                continue
            if not (special and key in SPECIAL_PATH_KEYS):
                raise FlatError(f"{where}: wiring keyword + {key} is not handled")
        current.append(token)
        index += 1
    if current:
        paths.append(current)
    return paths


def parse_net(text, special, where):
    """Name, connections, properties and wiring tokens of a NETS or SPECIALNETS statement."""
    body = text.strip()
    if not body.endswith(";"):
        raise FlatError(f"{where}: statement without ';'")
    body = body[:-1]
    start = (SPECIAL_START if special else WIRE_START).search(body)
    head = body[:start.start()] if start else body
    wiring = body[start.start():] if start else ""
    tokens = head.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise FlatError(f"{where}: unparsed net {head[:80]}")
    name = tokens[1]
    pairs, index = connections(tokens, 2, f"{where} {name}")
    found = properties(tokens, index, NET_PROPERTIES, f"{where} {name}")
    return name, pairs, found, wiring


class Tile:
    """The routed tile DEF, held as templates that each placed copy fills in."""

    def __init__(self, path, row_vias, row_rules):
        started = time.time()
        self.path = path
        header, sections, _ = read_def(path)
        self.header = header
        self.units = header_value(header, "UNITS", path)
        die = header_value(header, "DIEAREA", path)
        if die[:4] != ["(", "0", "0", ")"]:
            raise FlatError(f"{path}: the die does not start at ( 0 0 ): {' '.join(die)}")
        self.name = header_value(header, "DESIGN", path)[0]

        self.vias, self.via_names = merge_definitions("via", row_vias, sections.get("VIAS", []), self.name)
        self.rules, self.rule_names = merge_definitions("non-default rule", row_rules,
                                                        sections.get("NONDEFAULTRULES", []), self.name)
        for index, text in enumerate(self.rules):
            for old, new in self.via_names.items():
                text = re.sub(rf"(\bVIA\s+){re.escape(old)}\b", rf"\g<1>{new}", text)
            self.rules[index] = text
        self.blockages = len(sections.get("BLOCKAGES", []))

        # components
        self.components = []
        for text in sections.get("COMPONENTS", []):
            tokens = text.split()
            where = f"{path}: component {tokens[1]}"
            if tokens[-1] != ";":
                raise FlatError(f"{where}: unparsed")
            place = None
            index = 3
            keys = []
            while index < len(tokens) - 1:
                if tokens[index] != "+" or tokens[index + 1] not in COMPONENT_KEYS:
                    raise FlatError(f"{where}: component keyword {' '.join(tokens[index:index + 2])} is not handled")
                key = tokens[index + 1]
                if key == "SOURCE":
                    keys.append(f"+ SOURCE {tokens[index + 2]}")
                    index += 3
                else:
                    if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                        raise FlatError(f"{where}: unparsed location")
                    place = (key, int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
                    index += 7
            if place is None:
                raise FlatError(f"{where}: not placed")
            self.components.append((tokens[1], tokens[2], " ".join(keys), place))

        # pins: the signal pins' shapes become wiring of the joined nets
        self.pins = {}
        self.special_pins = {}
        for text in sections.get("PINS", []):
            tokens = text.split()
            name = tokens[1]
            where = f"{path}: pin {name}"
            net = None
            special = False
            shapes = []
            index = 2
            while index < len(tokens) and tokens[index] != ";":
                if tokens[index] != "+":
                    raise FlatError(f"{where}: unparsed at {' '.join(tokens[index:index + 6])}")
                key = tokens[index + 1]
                if key == "NET":
                    net = tokens[index + 2]
                    index += 3
                elif key in ("DIRECTION", "USE"):
                    index += 3
                elif key == "SPECIAL":
                    special = True
                    index += 2
                elif key == "PORT":
                    index += 2
                elif key == "LAYER":
                    if tokens[index + 3] != "(" or tokens[index + 6] != ")" or tokens[index + 7] != "(":
                        raise FlatError(f"{where}: unparsed pin shape")
                    shapes.append((tokens[index + 2], int(tokens[index + 4]), int(tokens[index + 5]),
                                   int(tokens[index + 8]), int(tokens[index + 9])))
                    index += 11
                elif key in ("PLACED", "FIXED"):
                    if tokens[index + 6] != "N":
                        raise FlatError(f"{where}: pin orientation {tokens[index + 6]} is not handled")
                    self._pin_shapes(shapes, (int(tokens[index + 3]), int(tokens[index + 4])))
                    index += 7
                else:
                    raise FlatError(f"{where}: pin keyword {key} is not handled")
            if net is None:
                raise FlatError(f"{where}: no NET")
            if special:
                self.special_pins[name] = net
            else:
                if any(len(shape) == 5 for shape in shapes):
                    raise FlatError(f"{where}: a pin shape without a location")
                self.pins[name] = (net, shapes)

        # special nets
        self.special = {}
        for text in sections.get("SPECIALNETS", []):
            name, pairs, found, wiring = parse_net(text, True, f"{path}: special net")
            where = f"{path}: special net {name}"
            members = [pair for pair in pairs if pair[0] not in ("PIN", "*")]
            paths = [compile_path(tokens, where, self.via_names, self.rule_names)
                     for tokens in split_paths(TOKEN.findall(wiring), True, where)]
            self.special[name] = (members, paths)

        # nets
        self.nets = {}
        self.port_net = {}
        for text in sections.get("NETS", []):
            name, pairs, found, wiring = parse_net(text, False, f"{path}: net")
            where = f"{path}: net {name}"
            paths = [compile_path(tokens, where, self.via_names, self.rule_names)
                     for tokens in split_paths(TOKEN.findall(wiring), False, where)]
            members = [pair for pair in pairs if pair[0] != "PIN"]
            ports = [pin for component, pin in pairs if component == "PIN"]
            rule = found.get("NONDEFAULTRULE", [None])[0]
            if rule in self.rule_names:
                rule = self.rule_names[rule]
            self.nets[name] = (members, ports, found.get("USE", ["SIGNAL"])[0], rule, paths)
            for port in ports:
                self.port_net[port] = name
        for pin, (net, _) in self.pins.items():
            if self.port_net.get(pin) != net:
                raise FlatError(f"{path}: pin {pin} names net {net}, which does not list it")
        self.elapsed = time.time() - started

    @staticmethod
    def _pin_shapes(shapes, place):
        for index, shape in enumerate(shapes):
            if len(shape) == 5:
                layer, x0, y0, x1, y1 = shape
                shapes[index] = (layer, place[0] + x0, place[1] + y0, place[0] + x1, place[1] + y1, True)


def pin_paths(shapes):
    """A pin's rectangles as wiring: a wire along the long side where the rectangle is longer than wide, so
    that the row's wire and the tile's wire both touch a drawn path, else a patch at its centre."""
    paths = []
    for layer, x0, y0, x1, y1, _ in shapes:
        width, height = x1 - x0, y1 - y0
        centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
        if height > width:
            half = width // 2
            paths.append(("NEW %s ( %%d %%d ) ( * %%d )" % layer, (centre_x, y0 + half, y1 - half), "xyy"))
        elif width > height:
            half = height // 2
            paths.append(("NEW %s ( %%d %%d ) ( %%d * )" % layer, (x0 + half, centre_y, x1 - half), "xyx"))
        else:
            paths.append((f"NEW {layer} ( %d %d ) RECT ( {x0 - centre_x} {y0 - centre_y} {x1 - centre_x} "
                          f"{y1 - centre_y} )", (centre_x, centre_y), "xy"))
    return paths


def fill(paths, dx, dy, lead, taper=None):
    """Wiring lines of one copy; the first path takes the lead keyword, and taper marks paths of another rule."""
    offsets = {}
    lines = []
    for index, (text, values, axes) in enumerate(paths):
        offset = offsets.get(axes)
        if offset is None:
            offset = offsets[axes] = tuple(dx if axis == "x" else dy for axis in axes)
        line = text % tuple(map(int.__add__, values, offset)) if values else text
        if line.startswith("+ "):
            status, line = line[2:].split(" ", 1)
            if status not in ("ROUTED", "FIXED", "COVER"):
                raise FlatError(f"wiring group + {status} cannot join another net's wiring")
        elif line.startswith("NEW "):
            line = line[4:]
        if taper is not None and not re.match(r"\S+ (TAPER|TAPERRULE)\b", line):
            layer, rest = line.split(" ", 1)
            line = f"{layer} {taper} {rest}"
        lines.append(("      " + lead + " " if index == 0 else "      NEW ") + line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--row", required=True, help="routed row DEF")
    parser.add_argument("--tile", required=True, help="routed tile DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tiles", type=int, help="number of tile instances the row must hold")
    parser.add_argument("--joins", help="file that receives each joined row net with the tile nets it took")
    options = parser.parse_args()
    started = time.time()

    try:
        header, sections, order = read_def(options.row)
        row_read = time.time() - started
        tile = Tile(options.tile, sections.get("VIAS", []), sections.get("NONDEFAULTRULES", []))
        for key in ("DIVIDERCHAR", "BUSBITCHARS", "UNITS"):
            if header_value(header, key, options.row) != header_value(tile.header, key, options.tile):
                raise FlatError(f"{key} differs between the row and the tile")

        # tile instances
        instances = []
        for index, text in enumerate(sections["COMPONENTS"]):
            tokens = text.split()
            if tokens[2] != tile.name:
                continue
            if len(tokens) != 11 or tokens[3:5] not in (["+", "FIXED"], ["+", "PLACED"]) or tokens[5] != "(":
                raise FlatError(f"{options.row}: unparsed tile instance {' '.join(tokens)}")
            if tokens[9] != "N":
                raise FlatError(f"{options.row}: tile {tokens[1]} is placed {tokens[9]}; only N is handled")
            instances.append((index, tokens[1], int(tokens[6]), int(tokens[7])))
        if not instances:
            raise FlatError(f"{options.row}: no instance of {tile.name}")
        if options.tiles is not None and len(instances) != options.tiles:
            raise FlatError(f"{options.row}: {len(instances)} instances of {tile.name}, {options.tiles} expected")
        names = {name for _, name, _, _ in instances}

        # row nets on the tile pins
        row_nets = []
        pin_net = {}
        for index, text in enumerate(sections["NETS"]):
            name, pairs, found, wiring = parse_net(text, False, f"{options.row}: net")
            touches = [(component, pin) for component, pin in pairs if component in names]
            if touches:
                row_nets.append((index, name, pairs, found, wiring))
                for pair in touches:
                    if pair in pin_net:
                        raise FlatError(f"{options.row}: tile pin {pair} on nets {pin_net[pair]} and {name}")
                    pin_net[pair] = name

        # each net that reaches a tile port takes the tile's net of that port in every copy
        joined = {}
        for _, instance, _, _ in instances:
            for pin, (net, _) in tile.pins.items():
                row_net = pin_net.get((instance, pin))
                if row_net is None:
                    raise FlatError(f"tile pin {pin} of {instance} is on no row net")
                joined.setdefault(row_net, [])
                if (instance, net) in joined[row_net]:
                    continue
                for other, members in joined.items():
                    if other != row_net and (instance, net) in members:
                        raise FlatError(f"tile net {net} of {instance} reaches row nets {other} and {row_net}")
                joined[row_net].append((instance, net))
        for pair in pin_net:
            if pair[1] not in tile.pins:
                raise FlatError(f"row net {pin_net[pair]} reaches {pair[0]} pin {pair[1]}, which the tile "
                                "has as no signal pin")
        tile_joined = {net for members in joined.values() for _, net in members}

        # supply nets: each tile special net goes to the row special net on its pin
        supply = {}
        special_rows = {}
        for index, text in enumerate(sections["SPECIALNETS"]):
            name, pairs, _, _ = parse_net(text, True, f"{options.row}: special net")
            special_rows[name] = index
            for component, pin in pairs:
                if component == "*" or component in names:
                    supply.setdefault((component, pin), name)
        special_join = {}
        for name in tile.special:
            tile_pins = [pin for pin, net in tile.special_pins.items() if net == name]
            if not tile_pins:
                raise FlatError(f"{options.tile}: special net {name} has no pin to join it to the row")
            for _, instance, _, _ in instances:
                target = supply.get((instance, tile_pins[0])) or supply.get(("*", tile_pins[0]))
                if target is None:
                    raise FlatError(f"tile supply pin {tile_pins[0]} of {instance} is on no row special net")
                special_join.setdefault(target, []).append((instance, name))

        prefix = {name: name + "/" for name in names}
        offsets = {name: (x, y) for _, name, x, y in instances}

        with open(options.output, "w") as out:
            def write_lines(lines):
                out.write("\n".join(lines))
                out.write("\n")

            for _, line in header:
                out.write(line + "\n")

            written = {}
            for section in order:
                statements = sections[section]
                if section == "VIAS":
                    extra = tile.vias
                    out.write(f"VIAS {len(statements) + len(extra)} ;\n")
                    write_lines(statements + extra)
                    written[section] = len(statements) + len(extra)
                elif section == "NONDEFAULTRULES":
                    extra = tile.rules
                    out.write(f"NONDEFAULTRULES {len(statements) + len(extra)} ;\n")
                    write_lines(statements + extra)
                    written[section] = len(statements) + len(extra)
                elif section == "COMPONENTS":
                    total = len(statements) - len(instances) + len(instances) * len(tile.components)
                    out.write(f"COMPONENTS {total} ;\n")
                    skip = {index for index, _, _, _ in instances}
                    count = 0
                    chunk = []
                    for index, text in enumerate(statements):
                        if index in skip:
                            continue
                        chunk.append(text)
                        count += 1
                    write_lines(chunk)
                    for _, instance, dx, dy in instances:
                        head = prefix[instance]
                        lines = [f"    - {head}{name} {master} {keys} + {place[0]} ( {place[1] + dx} "
                                 f"{place[2] + dy} ) {place[3]} ;".replace("  +", " +")
                                 for name, master, keys, place in tile.components]
                        count += len(lines)
                        write_lines(lines)
                    if count != total:
                        raise FlatError(f"wrote {count} components, {total} expected")
                    written[section] = count
                elif section == "SPECIALNETS":
                    out.write(f"SPECIALNETS {len(statements)} ;\n")
                    targets = {special_rows[name]: name for name in special_join}
                    for index, text in enumerate(statements):
                        if index not in targets:
                            write_lines([text])
                            continue
                        name = targets[index]
                        body = text.rstrip()
                        if not body.endswith(";"):
                            raise FlatError(f"{options.row}: special net {name} without ';'")
                        body = body[:-1].rstrip()
                        lines = [body]
                        for instance, tile_net in special_join[name]:
                            members, paths = tile.special[tile_net]
                            if members:
                                raise FlatError(f"{options.tile}: special net {tile_net} names components "
                                                "explicitly, which is not handled")
                            dx, dy = offsets[instance]
                            lines.extend(fill(paths, dx, dy, "NEW"))
                        lines[-1] += " ;"
                        write_lines(lines)
                    written[section] = len(statements)
                elif section == "NETS":
                    own = len(tile.nets) - len(tile_joined)
                    total = len(statements) + len(instances) * own
                    out.write(f"NETS {total} ;\n")
                    edited = {index: (name, pairs, found, wiring) for index, name, pairs, found, wiring in row_nets}
                    count = 0
                    for index, text in enumerate(statements):
                        count += 1
                        if index not in edited or edited[index][0] not in joined:
                            write_lines([text])
                            continue
                        name, pairs, found, wiring = edited[index]
                        rule = found.get("NONDEFAULTRULE", [None])[0]
                        kept = [f"( {component} {pin} )" for component, pin in pairs if component not in names]
                        lines = []
                        paths_out = []
                        for instance, tile_net in joined[name]:
                            members, ports, use, tile_rule, paths = tile.nets[tile_net]
                            head = prefix[instance]
                            kept.extend(f"( {head}{component} {pin} )" for component, pin in members)
                            dx, dy = offsets[instance]
                            taper = None
                            if tile_rule != rule:
                                taper = f"TAPERRULE {tile_rule}" if tile_rule else "TAPER"
                            lead = "NEW" if wiring or paths_out else "+ ROUTED"
                            part = fill(paths, dx, dy, lead, taper) if paths else []
                            for port in ports:
                                shapes = tile.pins[port][1]
                                part.extend(fill(pin_paths(shapes), dx, dy,
                                                 "NEW" if wiring or paths_out or part else "+ ROUTED",
                                                 "TAPER" if rule else None))
                            paths_out.extend(part)
                        props = " ".join(f"+ {key} {' '.join(value)}" for key, value in found.items())
                        lines.append(f"    - {name} " + " ".join(kept) + (" " + props if props else ""))
                        if wiring:
                            lines.append("      " + wiring.strip())
                        lines.extend(paths_out)
                        lines[-1] += " ;"
                        write_lines(lines)
                    for _, instance, dx, dy in instances:
                        head = prefix[instance]
                        chunk = []
                        for name, (members, ports, use, rule, paths) in tile.nets.items():
                            if name in tile_joined:
                                continue
                            if ports:
                                raise FlatError(f"tile net {name} has ports {ports} and joins no row net")
                            props = f"+ USE {use}" + (f" + NONDEFAULTRULE {rule}" if rule else "")
                            chunk.append(f"    - {head}{name} "
                                         + " ".join(f"( {head}{component} {pin} )" for component, pin in members)
                                         + " " + props)
                            if paths:
                                chunk.extend(fill(paths, dx, dy, "+ ROUTED"))
                            chunk[-1] += " ;"
                            count += 1
                        write_lines(chunk)
                    if count != total:
                        raise FlatError(f"wrote {count} nets, {total} expected")
                    written[section] = count
                else:
                    out.write(f"{section} {len(statements)} ;\n")
                    write_lines(statements)
                    written[section] = len(statements)
                out.write(f"END {section}\n")
            for section in ("VIAS", "NONDEFAULTRULES"):
                if section not in order and (tile.vias if section == "VIAS" else tile.rules):
                    raise FlatError(f"the row has no {section} section for the tile's definitions")
            out.write("END DESIGN\n")

        if options.joins:
            with open(options.joins, "w") as handle:
                handle.write("row_net\tinstance\ttile_net\n")
                for row_net, members in joined.items():
                    for instance, tile_net in members:
                        handle.write(f"{row_net}\t{instance}\t{tile_net}\n")
    except (OSError, FlatError, ValueError, IndexError) as error:
        print(f"FAIL flat_def: {error}")
        return 1

    ports = len(tile.pins) * len(instances)
    print(f"flat DEF {options.output}: {len(instances)} copies of {tile.name} "
          f"({len(tile.components)} components, {len(tile.nets)} nets, {len(tile.pins)} signal pins each)")
    print(f"  {len(joined)} row nets joined with {ports} tile port nets, {written['COMPONENTS']} components, "
          f"{written['NETS']} nets")
    print(f"  {len(tile.vias)} tile vias and {len(tile.rules)} rules added, renamed: "
          + (", ".join(f"{old} as {new}" for old, new in {**tile.via_names, **tile.rule_names}.items()) or "none"))
    print(f"  tile supply nets joined: "
          + ", ".join(sorted({f"{net} to {target}" for target, pairs in special_join.items() for _, net in pairs})))
    print(f"  tile blockages left out: {tile.blockages}; tile rows and tracks left out")
    print(f"  read row {row_read:.1f} s, tile {tile.elapsed:.1f} s, total {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
