#!/usr/bin/env python3

import argparse
import sys

from cut_report import ReadError, band_of, read_def, read_lef

CLASSES = ("clock", "stall", "conflict", "reset")
CLASS_TITLES = {"clock": "clock tree", "stall": "stall broadcast", "conflict": "conflict_out",
                "reset": "row reset to the tiles"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--tile", default="mcol_tile")
    parser.add_argument("--band-layer", default="M6")
    parser.add_argument("--over-layer", default="M7", help="row layer whose wires over the tiles are listed")
    parser.add_argument("--clock-pin", nargs="*", default=["mcol_tile/clk", "fakeram_256x64/clk"],
                        help="macro pins that take a clock, as MASTER/PIN; cell pins of use CLOCK count too")
    parser.add_argument("--stall-pin", default="stall_in")
    parser.add_argument("--conflict-pin", default="conflict_out")
    parser.add_argument("--reset-pin", default="rst_n")
    parser.add_argument("--table", help="file that receives net, layer, length and class, one net and layer a line")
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
        for layer in (options.band_layer, options.over_layer):
            info = library["layers"].get(layer)
            if info is None or info["width"] is None:
                raise ReadError(f"layer {layer} has no width in the LEFs")
        design = read_def(options.def_file, library, {options.band_layer},
                          wire_layers={options.band_layer, options.over_layer})
    except (OSError, ReadError, ValueError, IndexError) as error:
        emit(f"FAIL band_nets: {error}")
        return finish(1)
    units = design["units"]

    def um(value):
        return value / units

    try:
        # tiles and their bands
        masters = {}
        tiles = []
        for name, (master_name, place) in design["components"].items():
            master = library["macros"].get(master_name)
            if master is None:
                raise ReadError(f"no LEF for master {master_name} of {name}")
            masters[name] = master
            if master_name == options.tile:
                if place is None:
                    raise ReadError(f"tile {name} is not placed")
                width, height = master["size"]
                if place[2] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = um(place[0]), um(place[1])
                box = (x, y, x + width, y + height)
                tiles.append((name, box, band_of(master, box, place[2], options.band_layer)))
        if not tiles:
            raise ReadError(f"no {options.tile} in the DEF")
        if not design["wires"]:
            raise ReadError("no routed wires on "
                            f"{options.band_layer} or {options.over_layer}; the DEF holds no routing")

        # connectivity
        net_of = {}
        pins_of = {}
        for name, use, connections in design["nets"]:
            pins_of[name] = connections
            for connection in connections:
                net_of[connection] = name
        net_use = {name: use for name, use, _ in design["nets"]}

        def direction(component, pin):
            if component == "PIN":
                return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(design["pins"][pin][3], "INOUT")
            entry = masters[component]["pins"].get(pin)
            if entry is None:
                raise ReadError(f"master of {component} has no pin {pin}")
            return entry["direction"]

        def buffer_pins(component):
            """Input and output pin of a buffer or inverter, or None for any other cell."""
            if component == "PIN" or masters[component]["class"] != "CORE":
                return None
            signal = [(name, pin["direction"]) for name, pin in masters[component]["pins"].items()
                      if pin["use"] not in ("POWER", "GROUND")]
            inputs = [name for name, pin_direction in signal if pin_direction == "INPUT"]
            outputs = [name for name, pin_direction in signal if pin_direction == "OUTPUT"]
            if len(signal) == 2 and len(inputs) == 1 and len(outputs) == 1:
                return inputs[0], outputs[0]
            return None

        def trace_back(start):
            """Nets from a tile pin's net back through buffers and inverters, and the drivers where it stops."""
            nets, roots, stack = set(), set(), [start]
            while stack:
                net = stack.pop()
                if net in nets:
                    continue
                nets.add(net)
                drivers = [(component, pin) for component, pin in pins_of[net]
                           if direction(component, pin) == "OUTPUT"]
                if not drivers:
                    raise ReadError(f"net {net} has no driver")
                for component, pin in drivers:
                    buffer = buffer_pins(component)
                    if buffer and (component, buffer[0]) in net_of:
                        stack.append(net_of[(component, buffer[0])])
                    else:
                        roots.add(f"{component}/{pin}")
            return nets, roots

        def trace_forward(start):
            nets, ends, stack = set(), set(), [start]
            while stack:
                net = stack.pop()
                if net in nets:
                    continue
                nets.add(net)
                for component, pin in pins_of[net]:
                    if direction(component, pin) != "INPUT":
                        continue
                    buffer = buffer_pins(component)
                    if buffer and (component, buffer[1]) in net_of:
                        stack.append(net_of[(component, buffer[1])])
                    else:
                        ends.add(f"{component}/{pin}")
            return nets, ends

        # classes, traced from the tile pins
        classes = {key: set() for key in CLASSES}
        ends = {key: set() for key in CLASSES}
        for key, pin, forward in (("stall", options.stall_pin, False), ("reset", options.reset_pin, False),
                                  ("conflict", options.conflict_pin, True)):
            for tile, _, _ in tiles:
                net = net_of.get((tile, pin))
                if net is None:
                    raise ReadError(f"pin {pin} of {tile} is on no net")
                nets, found = trace_forward(net) if forward else trace_back(net)
                classes[key] |= nets
                ends[key] |= found

        clock_pins = {tuple(item.split("/", 1)) for item in options.clock_pin}
        seeds = set()
        for name, use, connections in design["nets"]:
            if use == "CLOCK":
                seeds.add(name)
                continue
            for component, pin in connections:
                if component == "PIN":
                    continue
                master = masters[component]
                entry = master["pins"].get(pin)
                if entry is None:
                    raise ReadError(f"master of {component} has no pin {pin} (net {name})")
                if entry["use"] == "CLOCK" or (design["components"][component][0], pin) in clock_pins:
                    seeds.add(name)
                    break
        for tile, _, _ in tiles:
            if (tile, "clk") not in net_of:
                raise ReadError(f"pin clk of {tile} is on no net")
        for seed in seeds:
            nets, found = trace_back(seed)
            classes["clock"] |= nets
            ends["clock"] |= found

        # wire in the bands and over the tiles
        def overlap(wire, box, half):
            layer, x0, y0, x1, y1 = wire
            x0, y0, x1, y1 = um(x0), um(y0), um(x1), um(y1)
            if y0 == y1:
                if y0 + half <= box[1] or y0 - half >= box[3]:
                    return 0.0
                return max(0.0, min(x1, box[2]) - max(x0, box[0]))
            if x0 + half <= box[0] or x0 - half >= box[2]:
                return 0.0
            return max(0.0, min(y1, box[3]) - max(y0, box[1]))

        band_half = library["layers"][options.band_layer]["width"] / 2
        over_half = library["layers"][options.over_layer]["width"] / 2
        in_band = {}
        over_tiles = {}
        for net, wires in design["wires"].items():
            if net_use.get(net) in ("POWER", "GROUND"):
                continue
            for wire in wires:
                for tile, box, (bottom, top) in tiles:
                    if wire[0] == options.band_layer and top > bottom:
                        length = overlap(wire, (box[0], bottom, box[2], top), band_half)
                        if length > 0:
                            entry = in_band.setdefault(net, [0.0, set()])
                            entry[0] += length
                            entry[1].add(tile)
                    elif wire[0] == options.over_layer:
                        length = overlap(wire, box, over_half)
                        if length > 0:
                            entry = over_tiles.setdefault(net, [0.0, set()])
                            entry[0] += length
                            entry[1].add(tile)
    except (ReadError, KeyError) as error:
        emit(f"FAIL band_nets: {error}")
        return finish(1)

    def class_of(net):
        return ",".join(key for key in CLASSES if net in classes[key]) or "-"

    def short(names):
        return " ".join(sorted(name.split(".")[0] for name in names))

    emit(f"band net report of {options.def_file}")
    for tile, box, (bottom, top) in tiles:
        if top > bottom:
            emit(f"band of {tile}: {options.band_layer} open from y {bottom:.3f} to {top:.3f} um (from its LEF)")
        else:
            emit(f"band of {tile}: none, its LEF closes {options.band_layer} at the tile's south edge")
    emit("classes traced from the tile pins through buffers and inverters:")
    for key in CLASSES:
        found = sorted(ends[key])
        sample = ", ".join(found[:4]) + (f" and {len(found) - 4} more" if len(found) > 4 else "")
        where = "ends at" if key == "conflict" else "starts at"
        emit(f"  {CLASS_TITLES[key]}: {len(classes[key])} nets, {where} {sample}")
    emit()

    emit(f"{options.band_layer} in the bands: {len(in_band)} nets, {sum(v[0] for v in in_band.values()):.1f} um")
    emit(f"{'length (um)':>12}  {'class':<9} {'tiles':<24} net")
    for net, (length, where) in sorted(in_band.items(), key=lambda item: -item[1][0]):
        emit(f"{length:12.2f}  {class_of(net):<9} {short(where):<24} {net}")
    emit()
    emit(f"{options.over_layer} over the tiles: {len(over_tiles)} nets, "
         f"{sum(v[0] for v in over_tiles.values()):.1f} um")
    emit(f"{'length (um)':>12}  {'class':<9} {'tiles':<24} net")
    for net, (length, where) in sorted(over_tiles.items(), key=lambda item: -item[1][0]):
        emit(f"{length:12.2f}  {class_of(net):<9} {short(where):<24} {net}")
    emit()

    if options.table:
        with open(options.table, "w") as handle:
            handle.write("net\tlayer\tlength_um\tclass\n")
            for layer, found in ((options.band_layer, in_band), (options.over_layer, over_tiles)):
                for net, (length, _) in sorted(found.items()):
                    handle.write(f"{net}\t{layer}\t{length:.3f}\t{class_of(net)}\n")

    misses = [(net, key) for net in in_band for key in CLASSES if net in classes[key]]
    over_classes = sum(1 for net in over_tiles if class_of(net) != "-")
    summary = (f"{len(in_band)} nets with {sum(v[0] for v in in_band.values()):.1f} um of {options.band_layer} "
               f"in the bands; {len(over_tiles)} nets with {sum(v[0] for v in over_tiles.values()):.1f} um of "
               f"{options.over_layer} over the tiles ({over_classes} of them of the four classes)")
    for net, key in misses:
        emit(f"FAIL band_nets: {CLASS_TITLES[key]} net {net} has {in_band[net][0]:.2f} um in the band of "
             f"{short(in_band[net][1])}")
    if misses:
        emit(f"FAIL band_nets: {len(misses)} nets of the clock, stall, conflict_out and reset classes in a band; "
             + summary)
        return finish(1)
    emit("PASS band_nets: no clock, stall, conflict_out or reset net in a band; " + summary)
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
