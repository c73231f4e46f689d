#!/usr/bin/env python3
"""Signal nets across each vertical cut of the row's strip against the free horizontal tracks of the strip and of
the tiles' band, read from a placed or routed DEF and the LEF views of its cells and macros. Exits 1 when a judged
cut's ratio of nets to tracks is above its limit, and on anything it cannot read."""

import argparse
import bisect
import math
import re
import sys

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
LEF_HEADERS = {"MACRO", "PIN", "PORT", "OBS", "END", "LAYER", "VIA", "VIARULE", "SITE", "UNITS",
               "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE", "BEGINEXT"}
LEF_SKIPPED_BLOCKS = {"VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE", "BEGINEXT"}
DEF_SKIPPED = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "GCELLGRID"}
DEF_SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "STYLES", "FILLS", "SLOTS"}

# pins on the tiles' south edge lie this far above the strip's top at most, and count as the strip's own
EDGE_PINS = 0.5


class ReadError(Exception):
    pass


def transform(x, y, width, height, orientation):
    """A point of a master, in microns from its origin, placed with the DEF orientation."""
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "W":
        return height - y, x
    if orientation == "E":
        return y, width - x
    if orientation == "FW":
        return y, x
    if orientation == "FE":
        return height - y, width - x
    raise ReadError(f"unknown orientation {orientation}")


def transform_rect(rect, width, height, orientation):
    x0, y0 = transform(rect[0], rect[1], width, height, orientation)
    x1, y1 = transform(rect[2], rect[3], width, height, orientation)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


# LEF

def lef_statements(path):
    """Statements of a LEF file as (tokens, terminated), with comments dropped and quoted strings kept whole."""
    with open(path) as handle:
        text = handle.read()
    statements = []
    tokens = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise ReadError(f"{path}: unterminated string")
            tokens.append(text[index:end + 1])
            index = end + 1
        elif char == "#":
            end = text.find("\n", index)
            index = length if end < 0 else end
        elif char == ";":
            if tokens:
                statements.append((tokens, True))
            tokens = []
            index += 1
        elif char == "\n":
            if tokens and tokens[0] in LEF_HEADERS:
                statements.append((tokens, False))
                tokens = []
            index += 1
        elif char.isspace():
            index += 1
        else:
            match = re.compile(r'[^\s;"#]+').match(text, index)
            tokens.append(match.group(0))
            index = match.end()
    if tokens:
        statements.append((tokens, False))
    return statements


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise ReadError(f"{where}: expected a number, found {token!r}") from None


def read_lef(path, library):
    statements = lef_statements(path)
    index = 0

    def block(where, name):
        """Statements of a LAYER, MACRO or PIN body, up to END and its name."""
        nonlocal index
        while index < len(statements):
            tokens, terminated = statements[index]
            index += 1
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == name:
                return
            yield tokens, terminated
        raise ReadError(f"{path}: {where} has no END")

    def skip_block(name):
        for _ in block(f"block {name}", name):
            pass

    def shapes_until_end(where, name=None):
        """LAYER and RECT statements of a PORT or OBS body up to its bare END, or of a VIA up to END and its name."""
        nonlocal index
        shapes = []
        layer = None
        while index < len(statements):
            tokens, terminated = statements[index]
            index += 1
            if tokens[0] == "END" and tokens[1:] == ([name] if name else []):
                return shapes
            if tokens[0] == "LAYER" and terminated:
                layer = tokens[1]
            elif tokens[0] in ("RECT", "POLYGON"):
                values = tokens[3:] if tokens[1] == "MASK" else tokens[1:]
                if layer is None or (tokens[0] == "RECT" and len(values) != 4) or len(values) % 2:
                    raise ReadError(f"{path}: unparsed {tokens[0]} in {where}: {' '.join(tokens)}")
                points = [number(value, path) for value in values]
                xs, ys = points[0::2], points[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif tokens[0] in ("VIA", "WIDTH", "DESIGNRULEWIDTH", "CLASS", "EXCEPTPGNET", "SPACING", "DEFAULT",
                               "RESISTANCE", "TOPOFSTACKONLY", "GENERATED"):
                continue
            else:
                raise ReadError(f"{path}: unparsed statement in {where}: {' '.join(tokens)}")
        raise ReadError(f"{path}: {where} has no END")

    while index < len(statements):
        tokens, terminated = statements[index]
        index += 1
        head = tokens[0]
        if head == "END" and len(tokens) > 1 and tokens[1] == "LIBRARY":
            break
        if head == "LAYER" and not terminated:
            name = tokens[1]
            layer = {"type": None, "direction": None, "width": None, "spacing": None}
            for tokens, _ in block(f"layer {name}", name):
                if tokens[0] == "TYPE":
                    layer["type"] = tokens[1]
                elif tokens[0] == "DIRECTION":
                    layer["direction"] = tokens[1]
                elif tokens[0] == "WIDTH" and layer["width"] is None:
                    layer["width"] = number(tokens[1], path)
                elif tokens[0] == "SPACING" and len(tokens) >= 2 and layer["spacing"] is None:
                    layer["spacing"] = number(tokens[1], path)
            library["layers"][name] = layer
        elif head == "VIA" and not terminated:
            name = tokens[1]
            library["vias"][name] = shapes_until_end(f"via {name}", name)
        elif head == "MACRO":
            name = tokens[1]
            macro = {"class": None, "size": None, "pins": {}, "obstructions": []}
            for tokens, _ in block(f"macro {name}", name):
                if tokens[0] == "CLASS":
                    macro["class"] = tokens[1]
                elif tokens[0] == "SIZE":
                    if len(tokens) != 4 or tokens[2] != "BY":
                        raise ReadError(f"{path}: unparsed SIZE of {name}")
                    macro["size"] = (number(tokens[1], path), number(tokens[3], path))
                elif tokens[0] == "PIN":
                    pin_name = tokens[1]
                    pin = {"use": "SIGNAL", "direction": None, "shapes": []}
                    for tokens, _ in block(f"pin {pin_name} of {name}", pin_name):
                        if tokens[0] == "USE":
                            pin["use"] = tokens[1]
                        elif tokens[0] == "DIRECTION":
                            pin["direction"] = tokens[1]
                        elif tokens[0] == "PORT":
                            pin["shapes"].extend(shapes_until_end(f"pin {pin_name} of {name}"))
                    macro["pins"][pin_name] = pin
                elif tokens[0] == "OBS":
                    macro["obstructions"].extend(shapes_until_end(f"obstructions of {name}"))
            if macro["size"] is None:
                raise ReadError(f"{path}: macro {name} has no SIZE")
            library["macros"][name] = macro
        elif head in LEF_SKIPPED_BLOCKS and not terminated:
            skip_block(tokens[1] if len(tokens) > 1 and head not in ("UNITS", "PROPERTYDEFINITIONS", "BEGINEXT")
                       else head)


def band_of(master, box, orientation, layer):
    """The y range above a placed macro's south edge that its obstructions leave open on a layer, in um: from
    the edge to the lowest point at which the obstructions of that layer cover the macro's full width."""
    width, height = master["size"]
    rects = []
    for shape_layer, rect in master["obstructions"]:
        if shape_layer == layer:
            x0, y0, x1, y1 = transform_rect(rect, width, height, orientation)
            rects.append((box[0] + x0, box[1] + y0, box[0] + x1, box[1] + y1))
    levels = sorted({y for rect in rects for y in (rect[1], rect[3])} | {box[1], box[3]})
    for low, high in zip(levels, levels[1:]):
        if low < box[1] or high > box[3]:
            continue
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= low and rect[3] >= high)
        reach = box[0]
        for x0, x1 in spans:
            if x0 > reach + 1e-6:
                break
            reach = max(reach, x1)
        if reach >= box[2] - 1e-6:
            return box[1], low
    return box[1], box[3]


# DEF

def def_statements(path):
    """Top-level and section statements of a DEF file as token lists; END lines are statements of two tokens."""
    with open(path) as handle:
        text = handle.read()
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    statement = []
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        index += 1
        if token == ";":
            yield statement
            statement = []
        elif token == "END" and not statement:
            if index >= count:
                raise ReadError(f"{path}: END at the end of the file")
            yield ["END", tokens[index]]
            index += 1
        else:
            statement.append(token)
    if statement:
        raise ReadError(f"{path}: unterminated statement: {' '.join(statement[:12])}")


def read_point(tokens, index, previous, where):
    """A ( x y [extension] ) point at tokens[index]; '*' repeats the previous coordinate."""
    if tokens[index] != "(":
        raise ReadError(f"{where}: expected a point at {' '.join(tokens[index:index + 6])}")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise ReadError(f"{where}: unparsed point {' '.join(tokens[index:end + 1])}")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ReadError(f"{where}: '*' in the first point")
            point.append(previous[axis])
        else:
            point.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (point[0], point[1]), extension, end + 1


def read_rect(tokens, index, where):
    """Two points at tokens[index] as a box (x0, y0, x1, y1), and the index after them."""
    first, _, after = read_point(tokens, index, None, where)
    second, _, after = read_point(tokens, after, None, where)
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[0], second[0]), max(first[1], second[1])), after

def via_shapes(tokens, where):
    """Metal shapes of a DEF via definition, in database units about its origin."""
    shapes = []
    options = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ReadError(f"{where}: unparsed via {' '.join(tokens[:16])}")
        key = tokens[index + 1]
        if key == "RECT":
            layer = tokens[index + 2]
            if tokens[index + 3] == "+" and tokens[index + 4] == "MASK":
                index += 2
            box, index = read_rect(tokens, index + 3, where)
            shapes.append((layer, box))
        elif key == "POLYGON":
            raise ReadError(f"{where}: polygon via {tokens[1]} is not read")
        else:
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            options[key] = tokens[index + 2:end]
            index = end
    if "VIARULE" in options:
        try:
            cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
            bottom, _, top = options["LAYERS"]
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            raise ReadError(f"{where}: unparsed generated via {' '.join(tokens[:24])}") from None
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
            centre_x = origin_x + shift_x
            centre_y = origin_y + shift_y
            shapes.append((layer, (centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                                   centre_x + half_x + enclose_x, centre_y + half_y + enclose_y)))
    return shapes


def special_shapes(tokens, start, vias, layers, where):
    """Wires, vias and rectangles of one special net's routing from tokens[start], in database units."""
    shapes = []
    index = start
    layer = None
    width = 0
    previous = None
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "NEW":
            layer, width = tokens[index + 1], int(tokens[index + 2])
            previous = None
            index += 3
        elif token in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 3 if token == "SHIELD" else 1
            layer, width = tokens[index], int(tokens[index + 1])
            previous = None
            index += 2
        elif token == "+":
            key = tokens[index + 1]
            if key in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif key == "RECT":
                rect_layer = tokens[index + 2]
                box, index = read_rect(tokens, index + 3, where)
                shapes.append((rect_layer, box))
            elif key == "POLYGON":
                raise ReadError(f"{where}: special net polygons are not read")
            elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 1
            else:
                # a net property ends the routing; the caller reads the rest
                end = index + 2
                while end < count and tokens[end] not in ("+", "NEW"):
                    end += 1
                index = end
        elif token == "(":
            point, extension, index = read_point(tokens, index, previous, where)
            if previous is not None and width > 0:
                half = width / 2
                head = half if extension is None else extension
                (x0, y0), (x1, y1) = previous, point
                if y0 == y1:
                    shapes.append((layer, (min(x0, x1) - head, y0 - half, max(x0, x1) + head, y0 + half)))
                elif x0 == x1:
                    shapes.append((layer, (x0 - half, min(y0, y1) - head, x0 + half, max(y0, y1) + head)))
                else:
                    raise ReadError(f"{where}: diagonal special wire at {previous} {point}")
            previous = point
        elif token == "MASK":
            index += 2
        else:
            if token not in vias:
                raise ReadError(f"{where}: via {token} is defined neither in the DEF nor in the LEFs")
            if previous is None:
                raise ReadError(f"{where}: via {token} without a point")
            columns, rows, step_x, step_y = 1, 1, 0, 0
            index += 1
            if index < count and tokens[index] == "DO":
                columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                index += 7
            for column in range(columns):
                for row in range(rows):
                    dx = previous[0] + column * step_x
                    dy = previous[1] + row * step_y
                    for via_layer, (x0, y0, x1, y1) in vias[token]:
                        if via_layer in layers:
                            shapes.append((via_layer, (x0 + dx, y0 + dy, x1 + dx, y1 + dy)))
    return shapes


def net_wires(tokens, start, vias, library, where):
    """Centre lines of one net's routing from tokens[start], as (layer, x0, y0, x1, y1) in database units."""
    wires = []
    index = start
    count = len(tokens)
    layer = None
    previous = None
    while index < count:
        token = tokens[index]
        if token == "+":
            key = tokens[index + 1]
            if key not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                break
            token = "NEW"
        if token == "NEW":
            layer = tokens[index + 2] if tokens[index] == "+" else tokens[index + 1]
            index += 3 if tokens[index] == "+" else 2
            previous = None
            while index < count and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if tokens[index] == "TAPER" else 2
        elif token == "(":
            point, _, index = read_point(tokens, index, previous, where)
            if previous is not None and point != previous:
                if point[0] != previous[0] and point[1] != previous[1]:
                    raise ReadError(f"{where}: diagonal wire at {previous} {point}")
                wires.append((layer, min(previous[0], point[0]), min(previous[1], point[1]),
                               max(previous[0], point[0]), max(previous[1], point[1])))
            previous = point
        elif token == "MASK":
            index += 2
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ReadError(f"{where}: unparsed patch {' '.join(tokens[index:index + 7])}")
            index += 7
        elif token == "VIRTUAL":
            previous, _, index = read_point(tokens, index + 1, previous, where)
        elif token in vias:
            if previous is None:
                raise ReadError(f"{where}: via {token} without a point")
            index += 2 if index + 1 < count and tokens[index + 1] in ORIENTATIONS else 1
            # a path that goes on after a via goes on in the via's other routing layer
            metals = [via_layer for via_layer, _ in vias[token]
                      if library["layers"].get(via_layer, {}).get("type") == "ROUTING" and via_layer != layer]
            if metals:
                layer = metals[0]
        else:
            raise ReadError(f"{where}: unparsed routing at {' '.join(tokens[index:index + 8])}")
    return wires


def read_def(path, library, layers, wire_layers=None):
    """Sections of a DEF that the reports read. With wire_layers, also the routed wires of signal nets on those
    layers, under design["wires"]."""
    design = {"units": None, "die": None, "rows": [], "tracks": {}, "components": {}, "pins": {},
              "nets": [], "special": [], "blockages": [], "wires": {}, "rules": {}, "net_rules": {}}
    vias = {}
    section = None
    for tokens in def_statements(path):
        if not tokens:
            raise ReadError(f"{path}: empty statement in {section or 'the header'}")
        head = tokens[0]
        if head == "END":
            if section is None and tokens[1] == "DESIGN":
                break
            if tokens[1] != section:
                raise ReadError(f"{path}: END {tokens[1]} inside {section}")
            section = None
            continue
        if section is None:
            if head in DEF_SKIPPED:
                continue
            if head in DEF_SKIPPED_SECTIONS:
                section = head
            elif head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
                section = head
            elif head == "UNITS":
                design["units"] = int(tokens[3])
                for via_name, shapes in library["vias"].items():
                    vias[via_name] = [(layer, tuple(round(value * design["units"]) for value in rect))
                                      for layer, rect in shapes]
            elif head == "DIEAREA":
                points = [int(token) for token in tokens if token.lstrip("-").isdigit()]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                if len(tokens) < 11 or tokens[6] != "DO" or tokens[8] != "BY":
                    raise ReadError(f"{path}: unparsed ROW: {' '.join(tokens)}")
                x, y = int(tokens[3]), int(tokens[4])
                columns, rows = int(tokens[7]), int(tokens[9])
                step = int(tokens[11]) if len(tokens) > 11 and tokens[10] == "STEP" else 0
                design["rows"].append((x, y, x + columns * step if rows == 1 else x + step, y))
            elif head == "TRACKS":
                if len(tokens) < 9 or tokens[3] != "DO" or tokens[5] != "STEP" or tokens[7] != "LAYER":
                    raise ReadError(f"{path}: unparsed TRACKS: {' '.join(tokens)}")
                axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
                for layer in tokens[8:]:
                    if layer in ("MASK", "SAMEMASK") or layer.isdigit():
                        continue
                    design["tracks"].setdefault((axis, layer), set()).update(start + n * step for n in range(count))
            else:
                raise ReadError(f"{path}: unparsed statement: {' '.join(tokens[:12])}")
            continue
        if section in DEF_SKIPPED_SECTIONS:
            continue
        if head != "-":
            raise ReadError(f"{path}: unparsed line in {section}: {' '.join(tokens[:12])}")
        name = tokens[1]
        where = f"{path}: {section} {name}"
        if section == "VIAS":
            vias[name] = via_shapes(tokens, where)
        elif section == "NONDEFAULTRULES":
            rule = {}
            for index, token in enumerate(tokens):
                if token != "+" or tokens[index + 1] != "LAYER":
                    continue
                values = dict(zip(tokens[index + 3:index + 9:2], tokens[index + 4:index + 10:2]))
                if "WIDTH" not in values:
                    raise ReadError(f"{where}: unparsed rule layer {' '.join(tokens[index:index + 8])}")
                rule[tokens[index + 2]] = (int(values["WIDTH"]), int(values.get("SPACING", 0)))
            design["rules"][name] = rule
        elif section == "COMPONENTS":
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                    if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTATIONS:
                        raise ReadError(f"{where}: unparsed placement")
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            design["components"][name] = (tokens[2], place)
        elif section == "PINS":
            use = "SIGNAL"
            place = None
            offset = (0, 0)
            net = None
            direction = None
            for index, token in enumerate(tokens[:-1]):
                if token != "+":
                    continue
                key = tokens[index + 1]
                if key == "NET":
                    net = tokens[index + 2]
                elif key == "USE":
                    use = tokens[index + 2]
                elif key == "DIRECTION":
                    direction = tokens[index + 2]
                elif key == "LAYER" and place is None:
                    after = index + 3
                    if tokens[after] == "MASK" or tokens[after] == "SPACING" or tokens[after] == "DESIGNRULEWIDTH":
                        after += 2
                    first, _, after = read_point(tokens, after, None, where)
                    second, _, _ = read_point(tokens, after, None, where)
                    offset = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
                elif key in ("PLACED", "FIXED", "COVER") and place is None:
                    point, _, after = read_point(tokens, index + 2, None, where)
                    orientation = tokens[after]
                    if orientation not in ORIENTATIONS:
                        raise ReadError(f"{where}: unparsed placement")
                    dx, dy = transform(offset[0], offset[1], 0, 0, orientation)
                    place = (point[0] + dx, point[1] + dy)
            design["pins"][name] = (net, use, place, direction)
        elif section == "NETS":
            connections = []
            use = "SIGNAL"
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                end = tokens.index(")", index)
                if end - index != 3 and tokens[index + 3:end] != ["+", "SYNTHESIZED"]:
                    raise ReadError(f"{where}: unparsed connection {' '.join(tokens[index:end + 1])}")
                connections.append((tokens[index + 1], tokens[index + 2]))
                index = end + 1
            for position in range(index, len(tokens) - 2):
                if tokens[position] == "+" and tokens[position + 1] == "USE":
                    use = tokens[position + 2]
                elif tokens[position] == "+" and tokens[position + 1] == "NONDEFAULTRULE":
                    design["net_rules"][name] = tokens[position + 2]
            if index < len(tokens) and tokens[index] != "+":
                raise ReadError(f"{where}: unparsed net: {' '.join(tokens[index:index + 8])}")
            design["nets"].append((name, use, connections))
            if wire_layers:
                for position in range(index, len(tokens) - 1):
                    if tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        wires = net_wires(tokens, position, vias, library, where)
                        design["wires"][name] = [wire for wire in wires if wire[0] in wire_layers]
                        break
        elif section == "SPECIALNETS":
            use = None
            for position in range(2, len(tokens) - 2):
                if tokens[position] == "+" and tokens[position + 1] == "USE":
                    use = tokens[position + 2]
            shapes = []
            for position in range(2, len(tokens) - 1):
                if tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    shapes = special_shapes(tokens, position + 1, vias, layers, where)
                    break
            design["special"].append((name, use, [shape for shape in shapes if shape[0] in layers]))
        elif section == "BLOCKAGES":
            if name == "LAYER":
                layer = tokens[2]
                index = tokens.index("RECT") if "RECT" in tokens else -1
                if "POLYGON" in tokens or index < 0:
                    raise ReadError(f"{where}: unparsed routing blockage")
                while index >= 0 and index < len(tokens) and tokens[index] == "RECT":
                    box, index = read_rect(tokens, index + 1, where)
                    design["blockages"].append((layer, box))
            elif name != "PLACEMENT":
                raise ReadError(f"{where}: unparsed blockage")
    if section is not None:
        raise ReadError(f"{path}: section {section} has no END")
    for key, label in (("units", "UNITS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise ReadError(f"{path}: no {label}")
    for key, label in (("rows", "ROW"), ("components", "COMPONENTS"), ("nets", "NETS"), ("special", "SPECIALNETS")):
        if not design[key]:
            raise ReadError(f"{path}: no {label}")
    return design


# report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--tile", default="mcol_tile", help="master of the tiles whose south edge bounds the strip")
    parser.add_argument("--layers", nargs="+", default=["M2", "M4", "M6"])
    parser.add_argument("--step", type=float, default=5.0, help="cut spacing in um")
    parser.add_argument("--inset", type=float, default=0.1, help="cut distance inside each tile edge in um")
    parser.add_argument("--cut", type=float, nargs="*", default=[], help="further cuts in um, reported only")
    parser.add_argument("--grid-window", type=float, default=5.4,
                        help="width in um about each cut in which power grid shapes take a track")
    parser.add_argument("--clock-pin", nargs="*", default=["mcol_tile/clk", "fakeram_256x64/clk"],
                        help="macro pins that take a clock, as MASTER/PIN; cell pins of use CLOCK count too")
    parser.add_argument("--band-layer", default="M6",
                        help="horizontal layer that the tiles leave open to the row along their south edge")
    parser.add_argument("--max-ratio", type=float, default=1.0,
                        help="largest ratio of nets to free strip and band tracks that a judged cut may have")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--report", help="file that receives a copy of the report")
    options = parser.parse_args()

    lines = []

    def emit(text=""):
        print(text)
        lines.append(text)

    def finish(status):
        if options.report:
            with open(options.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return status

    library = {"layers": {}, "vias": {}, "macros": {}}
    try:
        for path in options.lef:
            read_lef(path, library)
        for layer in dict.fromkeys(options.layers + [options.band_layer]):
            info = library["layers"].get(layer)
            if info is None or info["width"] is None or info["spacing"] is None:
                raise ReadError(f"layer {layer} has no width or spacing in the LEFs")
            if info["direction"] != "HORIZONTAL":
                raise ReadError(f"layer {layer} is not horizontal")
        design = read_def(options.def_file, library, set(options.layers) | {options.band_layer})
        units = design["units"]
    except (OSError, ReadError, ValueError, IndexError) as error:
        emit(f"FAIL strip_cut: {error}")
        return finish(1)

    def um(value):
        return value / units

    try:
        # macros: tiles bound the strip from above, any macro inside the strip closes its layers under it
        placed_macros = []
        for name, (master_name, place) in design["components"].items():
            master = library["macros"].get(master_name)
            if master is None:
                raise ReadError(f"no LEF for master {master_name} of {name}")
            if master["class"] == "BLOCK":
                if place is None:
                    raise ReadError(f"macro {name} is not placed")
                width, height = master["size"]
                if place[2] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = um(place[0]), um(place[1])
                placed_macros.append((name, master_name, (x, y, x + width, y + height), place[2]))
        tiles = [macro for macro in placed_macros if macro[1] == options.tile]
        if not tiles:
            raise ReadError(f"no {options.tile} in the DEF")
        core_x0 = min(um(row[0]) for row in design["rows"])
        core_x1 = max(um(row[2]) for row in design["rows"])
        strip_bottom = min(um(row[1]) for row in design["rows"])
        strip_top = min(box[1] for _, _, box, _ in tiles)
        tiles_top = max(box[3] for _, _, box, _ in tiles)
        strip_rows = len({row[1] for row in design["rows"] if strip_bottom <= um(row[1]) < strip_top})
        if strip_top <= strip_bottom:
            raise ReadError(f"the tiles start at {strip_top:.3f} um, below the core's bottom at {strip_bottom:.3f} um")
        in_strip = [macro for macro in placed_macros
                    if macro[1] != options.tile and macro[2][1] < strip_top and macro[2][3] > strip_bottom]
        bands = {name: band_of(library["macros"][master_name], box, orientation, options.band_layer)
                 for name, master_name, box, orientation in tiles}

        # pin positions: macro pins from their LEF shapes, cells at the centre of their placement box
        clock_pins = set()
        for item in options.clock_pin:
            master_name, _, pin_name = item.partition("/")
            clock_pins.add((master_name, pin_name))
        pin_cache = {}

        def pin_position(component, pin_name, net_name):
            if component == "PIN":
                entry = design["pins"].get(pin_name)
                if entry is None:
                    raise ReadError(f"net {net_name} names port {pin_name}, which PINS does not hold")
                if entry[2] is None:
                    raise ReadError(f"port {pin_name} is not placed")
                return um(entry[2][0]), um(entry[2][1]), False
            entry = design["components"].get(component)
            if entry is None:
                raise ReadError(f"net {net_name} names component {component}, which COMPONENTS does not hold")
            master_name, place = entry
            if place is None:
                raise ReadError(f"component {component} on net {net_name} is not placed")
            master = library["macros"].get(master_name)
            if master is None:
                raise ReadError(f"no LEF for master {master_name} of {component}")
            pin = master["pins"].get(pin_name)
            if pin is None:
                raise ReadError(f"master {master_name} has no pin {pin_name} (net {net_name})")
            clock = pin["use"] == "CLOCK" or (master_name, pin_name) in clock_pins
            width, height = master["size"]
            if master["class"] == "BLOCK":
                key = (master_name, pin_name, place[2])
                if key not in pin_cache:
                    shapes = [rect for _, rect in pin["shapes"]]
                    if not shapes:
                        raise ReadError(f"pin {pin_name} of {master_name} has no shape")
                    centre_x = (min(rect[0] for rect in shapes) + max(rect[2] for rect in shapes)) / 2
                    centre_y = (min(rect[1] for rect in shapes) + max(rect[3] for rect in shapes)) / 2
                    pin_cache[key] = transform(centre_x, centre_y, width, height, place[2])
                dx, dy = pin_cache[key]
            else:
                if place[2] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                dx, dy = width / 2, height / 2
            return um(place[0]) + dx, um(place[1]) + dy, clock

        # A wire under a non-default rule keeps the next plain track free only at W/2 + S + w/2 from its centre,
        # so a lone one takes (W + 2S + w - p) / p tracks of pitch p, rounded up: two at double spacing, three at
        # double width and spacing. The worst of the strip's layers counts.
        def rule_tracks(rule_name, net_name):
            rule = design["rules"].get(rule_name)
            if rule is None:
                raise ReadError(f"net {net_name} names rule {rule_name}, which NONDEFAULTRULES does not hold")
            counts = []
            for layer in options.layers:
                if layer not in rule:
                    raise ReadError(f"rule {rule_name} has no layer {layer}")
                width, spacing = (um(value) for value in rule[layer])
                plain = library["layers"][layer]
                pitch = plain["width"] + plain["spacing"]
                counts.append(math.ceil(round((width + 2 * spacing + plain["width"] - pitch) / pitch, 6)))
            return max(counts)

        counted = []
        clocks = []
        ruled = []
        above = []
        single = 0
        supply = 0
        reaching_up = 0
        for name, use, connections in design["nets"]:
            if use in ("POWER", "GROUND"):
                supply += 1
                continue
            positions = [pin_position(component, pin, name) for component, pin in connections]
            clock = any(position[2] for position in positions) or use == "CLOCK"
            if name in design["net_rules"] and len(positions) > 1:
                tracks_taken = rule_tracks(design["net_rules"][name], name)
                ruled.append((min(p[0] for p in positions), max(p[0] for p in positions),
                              tracks_taken if clock else tracks_taken - 1))
            if clock:
                if len(positions) > 1:
                    clocks.append((name, min(p[0] for p in positions), max(p[0] for p in positions)))
                continue
            if len(positions) < 2:
                single += 1
                continue
            # a net with no pin at or below the tiles' south edge runs in the column, a channel or the band
            if min(position[1] for position in positions) > strip_top + EDGE_PINS:
                above.append((min(p[0] for p in positions), max(p[0] for p in positions)))
                continue
            if max(position[1] for position in positions) > strip_top + EDGE_PINS:
                reaching_up += 1
            low = [p[0] for p in positions if p[1] <= strip_top + EDGE_PINS]
            counted.append((min(p[0] for p in positions), max(p[0] for p in positions), min(low), max(low)))
    except ReadError as error:
        emit(f"FAIL strip_cut: {error}")
        return finish(1)

    # cuts every step across the core and just inside each tile's edges
    cuts = {}
    position = options.step * (int(core_x0 / options.step) + 1)
    while position < core_x1:
        cuts[round(position, 3)] = "grid"
        position += options.step
    for _, _, box, _ in tiles:
        cuts[round(box[0] + options.inset, 3)] = "tile edge"
        cuts[round(box[2] - options.inset, 3)] = "tile edge"
    for extra in options.cut:
        cuts.setdefault(round(extra, 3), "extra")

    # free tracks: horizontal tracks inside the strip less those under power shapes, obstructions and blockages
    tracks = {}
    for layer in dict.fromkeys(options.layers + [options.band_layer]):
        found = design["tracks"].get(("Y", layer))
        if not found:
            emit(f"FAIL strip_cut: no horizontal TRACKS for {layer} in the DEF")
            return finish(1)
        tracks[layer] = sorted(um(y) for y in found)
    shape_layers = set(options.layers) | {options.band_layer}
    power_shapes = {layer: [] for layer in shape_layers}
    for _, use, shapes in design["special"]:
        for layer, rect in shapes:
            power_shapes[layer].append(tuple(um(value) for value in rect))
    closed_shapes = {layer: [] for layer in shape_layers}
    for _, master_name, box, orientation in placed_macros:
        master = library["macros"][master_name]
        pin_shapes = [shape for pin in master["pins"].values() for shape in pin["shapes"]]
        for layer, rect in master["obstructions"] + pin_shapes:
            if layer in closed_shapes:
                x0, y0, x1, y1 = transform_rect(rect, *master["size"], orientation)
                closed_shapes[layer].append((box[0] + x0, box[1] + y0, box[0] + x1, box[1] + y1))
    for layer, rect in design["blockages"]:
        if layer in closed_shapes:
            closed_shapes[layer].append(tuple(um(value) for value in rect))

    # Power vias stand on every rail at each M5 strap, 5.4 um apart, and an M4 track beside a rail meets one at
    # every strap. Power shapes are therefore taken over a window about the cut, so that no cut gains tracks
    # only by falling between two straps.
    def free_tracks(x, layer, bottom, top):
        rule = library["layers"][layer]
        half = rule["width"] / 2
        reach = half + rule["spacing"]
        column = [y for y in tracks[layer] if bottom <= y - half and y + half <= top]
        window = options.grid_window / 2
        taken = set()
        for shapes, low, high in ((power_shapes[layer], x - window, x + window), (closed_shapes[layer], x, x)):
            for x0, y0, x1, y1 in shapes:
                if x1 < low or x0 > high or y1 < bottom - reach or y0 > top + reach:
                    continue
                first = bisect.bisect_right(column, y0 - reach)
                last = bisect.bisect_left(column, y1 + reach)
                taken.update(range(first, last))
        return len(column) - len(taken)

    starts = sorted(net[0] for net in counted)
    ends = sorted(net[1] for net in counted)
    strip_starts = sorted(net[2] for net in counted)
    strip_ends = sorted(net[3] for net in counted)

    # Where no tile closes the layers above the strip, a net can cross the cut above it, so only the pins in
    # the strip count there.
    def crossing(x, covered):
        if covered:
            return bisect.bisect_left(starts, x) - bisect.bisect_right(ends, x)
        return bisect.bisect_left(strip_starts, x) - bisect.bisect_right(strip_ends, x)

    above_starts = sorted(low for low, _ in above)
    above_ends = sorted(high for _, high in above)

    rows = []
    for x in sorted(cuts):
        under = [name for name, _, box, _ in tiles if box[0] < x < box[2]]
        macros = [name for name, _, box, _ in in_strip if box[0] < x < box[2]]
        free = {layer: free_tracks(x, layer, strip_bottom, strip_top) for layer in options.layers}
        band = sum(free_tracks(x, options.band_layer, *bands[name]) for name in under)
        rule_count = sum(extra for low, high, extra in ruled if low < x < high)
        nets = crossing(x, bool(under)) + rule_count
        clock_count = sum(1 for _, low, high in clocks if low < x < high)
        above_count = bisect.bisect_left(above_starts, x) - bisect.bisect_right(above_ends, x)
        strip = sum(free.values())
        total = strip + band
        ratio = nets / total if total else (float("inf") if nets else 0.0)
        judged = bool(under or macros) and cuts[x] != "extra"
        rows.append({"x": x, "nets": nets, "rules": rule_count, "clock": clock_count, "free": free, "strip": strip, "band": band,
                     "total": total, "ratio": ratio, "above": above_count, "under": under, "macros": macros,
                     "judged": judged})

    def strip_tracks(layer):
        half = library["layers"][layer]["width"] / 2
        return sum(1 for y in tracks[layer] if strip_bottom <= y - half and y + half <= strip_top)

    emit(f"strip cut report of {options.def_file}")
    emit(f"strip from the core's bottom at {strip_bottom:.3f} um to the tiles' south edge at {strip_top:.3f} um "
         f"({strip_rows} rows), core x {core_x0:.3f} to {core_x1:.3f} um, tiles' north edge {tiles_top:.3f} um")
    emit("horizontal tracks in the strip: " + ", ".join(f"{layer} {strip_tracks(layer)}" for layer in options.layers)
         + f"; power shapes taken within {options.grid_window:.2f} um about each cut")
    for name, _, box, _ in tiles:
        bottom, top = bands[name]
        if top > bottom:
            emit(f"band of {name}: {options.band_layer} open from y {bottom:.3f} to {top:.3f} um "
                 f"({top - bottom:.3f} um above the tile's south edge, from its LEF)")
        else:
            emit(f"band of {name}: none, its LEF closes {options.band_layer} at the tile's south edge")
    for name, master_name, box, orientation in in_strip:
        emit(f"macro in the strip: {name} ({master_name} {orientation}) x {box[0]:.3f} to {box[2]:.3f} um, "
             f"y {box[1]:.3f} to {box[3]:.3f} um")
    emit(f"nets: {len(counted)} signal nets counted by their pins' x-extent under a tile and by their strip pins' "
         f"elsewhere ({reaching_up} of them also reach "
         f"above the strip), {len(above)} with every pin above the strip left out, {len(clocks)} clock nets listed "
         f"apart, {single} with one pin, {supply} supply nets")
    emit(f"{len(ruled)} nets under non-default rules: their tracks beyond one a net, and every track of a clock net "
         f"under one, count among the nets (column rules)")
    emit("cells are taken at the centre of their placement box, macro pins at the centre of their LEF shapes")
    emit()
    emit(f"{'x (um)':>9} {'nets':>6} {'rules':>6} {'clock':>6} {'above':>6} " + " ".join(f"{layer:>5}" for layer in options.layers)
         + f" {'strip':>6} {'band':>6} {'ratio':>6}  under a tile  judged")
    for row in rows:
        place = ", ".join(name for name in row["under"]) or "no"
        if row["macros"]:
            place += " (strip under " + ", ".join(row["macros"]) + ")"
        emit(f"{row['x']:9.3f} {row['nets']:6d} {row['rules']:6d} {row['clock']:6d} {row['above']:6d} "
             + " ".join(f"{row['free'][layer]:5d}" for layer in options.layers)
             + f" {row['strip']:6d} {row['band']:6d} {row['ratio']:6.2f}  "
             + f"{('yes ' + place) if row['under'] else place:<12}  " + ("yes" if row["judged"] else "no"))
    judged = [row for row in rows if row["judged"]]
    if not judged:
        emit()
        emit("FAIL strip_cut: no cut lies under a tile or a macro in the strip")
        return finish(1)
    worst = sorted(judged, key=lambda row: row["ratio"], reverse=True)
    emit()
    emit("worst judged cuts:")
    for row in worst[:options.worst]:
        emit(f"  x {row['x']:.3f} um: {row['nets']} nets on {row['strip']} strip and {row['band']} band tracks "
             f"({row['ratio']:.2f})")
    over = [row for row in judged if row["nets"] > options.max_ratio * row["total"]]
    top = worst[0]
    summary = (f"{len(judged)} judged cuts of {len(rows)}, worst at x {top['x']:.3f} um with {top['nets']} nets on "
               f"{top['strip']} strip and {top['band']} band tracks ({top['ratio']:.2f}), "
               f"{len(over)} over {options.max_ratio:.2f}")
    emit(("FAIL" if over else "PASS") + " strip_cut: " + summary)
    return finish(1 if over else 0)


if __name__ == "__main__":
    sys.exit(main())
