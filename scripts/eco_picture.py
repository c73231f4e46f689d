#!/usr/bin/env python3
"""Pictures of the ECO row: outline, macros, start cells and the cells that the ECO added."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placed.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--added", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--close-image", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_def(arguments.def_path)
    with open(arguments.added) as handle:
        added = {line.strip().replace("\\", "") for line in handle if line.strip()}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mcol_row")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["outline", "macro", "start", "added"], 1)}
    top.shapes(layers["outline"]).insert(db.DBox(*die))
    found = 0
    bounds = db.DBox()
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if "ASAP7" not in master:
            kind = "macro"
        elif name in added:
            kind = "added"
            found += 1
            bounds += box
        elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        else:
            kind = "start"
        top.shapes(layers[kind]).insert(box)
    if found != len(added):
        raise SystemExit(f"picture: {len(added) - found} added cells are not in {arguments.def_path}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    styles = {"outline": ("#000000", 1, 0), "macro": ("#9bb7d4", 0, 1), "start": ("#c8c8c8", 0, 1),
              "added": ("#d62728", 0, 1)}
    for kind, (color, frame, filled) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
        properties.frame_color = int(color[1:], 16)
        properties.fill_color = int(color[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    view.save_image(arguments.image, 1000, int(1000 * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))
    close = bounds.enlarged(5, 5)
    view.zoom_box(close)
    view.save_image(arguments.close_image, 400, int(400 * close.height() / close.width()))
    print(f"picture: {found} added cells in {bounds.width():.1f} x {bounds.height():.1f} um")


if __name__ == "__main__":
    main()
