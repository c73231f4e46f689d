#!/usr/bin/env python3

import argparse
import sys

from band_timing import plain
from cut_report import ReadError, band_of, read_def, read_lef

CLASSES = (
    ("band", "row nets with M6 in a band"),
    ("over", "row nets with M7 over a tile"),
    ("under", "tile nets with wire under a band"),
    ("row", "other row nets"),
    ("tile", "other tile nets"),
)


def net_totals(path):
    """Total capacitance of every D_NET of a SPEF, in fF, by plain net name."""
    names = {}
    totals = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                totals[plain(name)] = float(words[2]) * scale
            elif in_map:
                if line.startswith("*") and not line.startswith("*PORTS") and not line.startswith("*POWER") \
                        and not line.startswith("*GROUND"):
                    key, _, name = line.strip().partition(" ")
                    names[key] = name
                elif line.strip():
                    in_map = False
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
    if scale is None:
        raise ReadError(f"{path}: no *C_UNIT")
    if not totals:
        raise ReadError(f"{path}: no *D_NET")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat-spef", required=True)
    parser.add_argument("--row-spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--joins", required=True, help="joined nets from flat_def.py")
    parser.add_argument("--band-table", required=True, help="row nets in the bands and over the tiles, from band_nets.py")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs and the tile's")
    parser.add_argument("--tile", default="mcol_tile")
    parser.add_argument("--band-layer", default="M6")
    parser.add_argument("--under-layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5"])
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        library = {"layers": {}, "vias": {}, "macros": {}}
        for path in options.lef:
            read_lef(path, library)
        master = library["macros"].get(options.tile)
        if master is None:
            raise ReadError(f"no LEF macro {options.tile}")
        width, height = master["size"]
        _, band_top = band_of(master, (0.0, 0.0, width, height), "N", options.band_layer)
        if band_top <= 0:
            raise ReadError(f"{options.tile} has no {options.band_layer} band")
        tile = read_def(options.tile_def, library, {options.band_layer}, wire_layers=set(options.under_layers))
        limit = band_top * tile["units"]
        under = {name for name, wires in tile["wires"].items()
                 if any(min(wire[2], wire[4]) < limit for wire in wires)}

        with open(options.band_table) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["net", "layer"]:
                raise ReadError(f"{options.band_table}: unexpected header {header}")
            band, over = set(), set()
            for line in handle:
                name, layer = line.rstrip("\n").split("\t")[:2]
                (band if layer == options.band_layer else over).add(plain(name))

        joins = {}
        with open(options.joins) as handle:
            handle.readline()
            for line in handle:
                row_net, instance, tile_net = line.rstrip("\n").split("\t")
                joins.setdefault(plain(row_net), []).append((plain(instance), plain(tile_net)))
        instances = sorted({instance for members in joins.values() for instance, _ in members})
        port_nets = {tile_net for members in joins.values() for _, tile_net in members}

        flat = net_totals(options.flat_spef)
        row = net_totals(options.row_spef)
        tile_totals = net_totals(options.tile_spef)
    except (OSError, ReadError, ValueError, KeyError) as error:
        print(f"FAIL flat_caps: {error}")
        return 1

    # hierarchical totals of each flat net
    hierarchical = {}
    missing = []
    # a row net without wire of its own (a tile pin that the row leaves open) is the tile's wire alone
    for name in set(row) | set(joins):
        value = row.get(name, 0.0)
        for _, tile_net in joins.get(name, []):
            if tile_net in tile_totals:
                value += tile_totals[tile_net]
        classes = {key for key, members in (("band", band), ("over", over)) if name in members} or {"row"}
        hierarchical[name] = (classes, value)
    for instance in instances:
        for name, total in tile_totals.items():
            if name in port_nets:
                continue
            hierarchical[f"{instance}/{name}"] = ({"under" if name in under else "tile"}, total)
    flat_only = sorted(set(flat) - set(hierarchical))
    hier_only = sorted(set(hierarchical) - set(flat))

    lines = [f"added capacitance per class: {options.flat_spef} against {options.row_spef} and "
             f"{len(instances)} copies of {options.tile_spef}",
             f"band: {options.band_layer} open up to {band_top:.3f} um above each tile's south edge; tile nets under it "
             f"have wire on {' '.join(options.under_layers)} there",
             f"nets in the flat parasitics only: {len(flat_only)}, in the hierarchical only: {len(hier_only)}", ""]
    lines.append(f"{'class':<36} {'nets':>7} {'hier (fF)':>11} {'added (fF)':>11} {'largest (fF)':>12}  net")
    records = []
    for key, title in CLASSES:
        members = [(name, flat[name] - value) for name, (classes, value) in hierarchical.items()
                   if name in flat and key in classes]
        total_hier = sum(hierarchical[name][1] for name, _ in members)
        added = sum(delta for _, delta in members)
        largest = max(members, key=lambda item: item[1]) if members else ("none", 0.0)
        lines.append(f"{title:<36} {len(members):>7} {total_hier:>11.1f} {added:>+11.1f} {largest[1]:>+12.3f}  "
                     f"{largest[0]}")
        records.append(f"RECORD flat_caps: {title}: {len(members)} nets, {added:+.1f} fF in all on {total_hier:.1f} fF, "
                       f"largest {largest[1]:+.2f} fF on {largest[0]}")
    lines.append("")
    lines.append("a row net with M6 in a band and M7 over a tile counts in both classes")
    for name in flat_only[:10]:
        lines.append(f"flat only: {name}")
    for name in hier_only[:10]:
        lines.append(f"hierarchical only: {name}")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines + [""] + records) + "\n")
    for line in records:
        print(line)
    if flat_only or hier_only:
        print(f"FAIL flat_caps: {len(flat_only)} flat nets without a hierarchical twin and {len(hier_only)} "
              "the other way round")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
