#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys

from band_timing import plain

CATEGORIES = (
    ("overlap", "windows overlap: twice for setup, none for hold"),
    ("no_overlap", "windows apart: once"),
    ("quiet", "a net held by case analysis: once"),
    ("no_window", "a net without a window, counted as overlapping"),
    ("clock_kept", "a clock net: its extracted coupling, once on both sides"),
)
FACTORS = {"overlap": (2, 0), "no_overlap": (1, 1), "quiet": (1, 1), "no_window": (2, 0), "clock_kept": (1, 1)}
CHECKS = ("setup", "hold")


class CheckError(Exception):
    pass


def read_windows(path):
    """Clock periods and each driver pin's state from a session's window file."""
    if not os.path.exists(path):
        raise CheckError(f"no window file {path}")
    clocks = {}
    pins = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if ended:
                raise CheckError(f"{where}: line after the end line")
            try:
                if fields[0] == "clock" and len(fields) == 3:
                    clocks[fields[1]] = float(fields[2])
                elif fields[0] == "pin" and len(fields) == 3 and fields[2] in ("clock", "quiet", "none"):
                    pins[fields[1]] = (fields[2], None)
                elif fields[0] == "pin" and len(fields) >= 6 and fields[2] == "timed" and (len(fields) - 3) % 3 == 0:
                    windows = {}
                    for index in range(3, len(fields), 3):
                        if fields[index] not in clocks:
                            raise CheckError(f"{where}: clock {fields[index]} is not declared")
                        windows[fields[index]] = (float(fields[index + 1]), float(fields[index + 2]))
                    pins[fields[1]] = ("timed", windows)
                elif fields[0] == "end" and len(fields) == 2 and int(fields[1]) == len(pins):
                    ended = True
                else:
                    raise CheckError(f"{where}: unparsed line: {line.strip()}")
            except ValueError:
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
    if not ended:
        raise CheckError(f"{path}: no end line, or its count differs from the pins listed")
    if not clocks:
        raise CheckError(f"{path}: no clock")
    return clocks, pins


def common_period(clocks):
    """Least common multiple of the clock periods, in ps, on a grid of 1 fs."""
    steps = [round(period * 1000) for period in clocks.values()]
    if min(steps) <= 0:
        raise CheckError(f"clock period not positive: {clocks}")
    return math.lcm(*steps) / 1000


def circle(windows, clocks, period):
    """A driver's windows, each repeated at every launch of its clock within the period, as sorted disjoint
    intervals on [0, period); None where they cover it all."""
    pieces = []
    for clock, (early, late) in windows.items():
        length = max(late - early, 0.0)
        if length >= period:
            return None
        own = clocks[clock]
        for repeat in range(round(period / own)):
            start = (early + repeat * own) % period
            end = start + length
            if end > period:
                pieces.append((start, period))
                pieces.append((0.0, end - period))
            else:
                pieces.append((start, end))
    pieces.sort()
    merged = []
    for start, end in pieces:
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    if merged and merged[0][0] <= 0.0 and merged[-1][1] >= period and len(merged) == 1:
        return None
    return merged


def intersect(first, second):
    if first is None or second is None:
        return True
    i = j = 0
    while i < len(first) and j < len(second):
        if first[i][0] <= second[j][1] and second[j][0] <= first[i][1]:
            return True
        if first[i][1] < second[j][1]:
            i += 1
        else:
            j += 1
    return False


def driver_states(late_path, early_path):
    """Each driver's state for the rewrite: the latest edges from the session with every coupling doubled and the
    earliest from the one without coupling."""
    late_clocks, late_pins = read_windows(late_path)
    early_clocks, early_pins = read_windows(early_path)
    if late_clocks != early_clocks:
        raise CheckError(f"{late_path} and {early_path} declare different clocks")
    period = common_period(late_clocks)
    states = {}
    counts = {"clock": 0, "quiet": 0, "timed": 0, "none": 0}
    for pin in set(late_pins) | set(early_pins):
        late = late_pins.get(pin, ("none", None))
        early = early_pins.get(pin, ("none", None))
        if "clock" in (late[0], early[0]):
            state = ("clock", None, None)
        elif late[0] == "quiet" and early[0] == "quiet":
            state = ("quiet", None, None)
        elif late[0] == "timed" and early[0] == "timed" and set(late[1]) == set(early[1]):
            windows = {clock: (early[1][clock][0], late[1][clock][1]) for clock in late[1]}
            state = ("timed", circle(windows, late_clocks, period), list(windows.values()))
        else:
            state = ("none", None, None)
        states[pin] = state
        counts[state[0]] += 1
    return late_clocks, period, states, counts


def read_name_map(handle):
    names = {}
    for line in handle:
        if line.startswith("*D_NET"):
            return names, line
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = words[1]
    raise CheckError("no *D_NET after the name map")


def pin_name(node, names):
    instance, _, pin = node.rpartition(":")
    return plain(names.get(instance, instance)) + "/" + pin


def scan_connections(path):
    """Names, the net of every pin and port node, and each net's driver pin, from a first pass over the SPEF."""
    names = {}
    node_nets = {}
    drivers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                names, line = read_name_map(handle)
                break
        else:
            raise CheckError(f"{path}: no *NAME_MAP")
        net = None
        in_conn = False
        while line:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                in_conn = False
            elif line.startswith("*CONN"):
                in_conn = True
            elif line.startswith("*CAP") or line.startswith("*END"):
                in_conn = False
            elif in_conn and (line.startswith("*I ") or line.startswith("*P ")):
                words = line.split()
                node_nets[words[1]] = net
                if words[0] == "*I" and words[2] == "O":
                    drivers[net] = pin_name(words[1], names)
                elif words[0] == "*P" and words[2] == "I":
                    drivers[net] = plain(names.get(words[1], words[1]))
            line = handle.readline()
    return names, node_nets, drivers


def node_net(node, node_nets):
    net = node_nets.get(node)
    if net is None:
        prefix, colon, _ = node.rpartition(":")
        net = prefix if colon else None
    return net


def rewrite(options):
    names, node_nets, drivers = scan_connections(options.spef_in)
    if options.unity:
        states = {}
        summary = {"level": options.level, "mode": "unity"}
    else:
        clocks, period, pin_states, driver_counts = driver_states(options.late, options.early)
        unmatched = [pin for pin in drivers.values() if pin not in pin_states]
        if unmatched:
            raise CheckError(f"{len(unmatched)} drivers of the SPEF are not in the window files, first {unmatched[0]}")
        states = {net: pin_states[pin] for net, pin in drivers.items()}
        summary = {"level": options.level, "mode": options.mode, "corner": options.corner, "clocks": clocks,
                   "period_ps": period, "drivers": driver_counts}
    pairs = {name: set() for name, _ in CATEGORIES}
    occurrences = {name: 0 for name, _ in CATEGORIES}
    capacitance = {name: 0.0 for name, _ in CATEGORIES}
    without_driver = set()
    overlaps = {}
    wrapped = [0]

    def category(first, second):
        if options.unity:
            return "no_overlap"
        one = states.get(first)
        other = states.get(second)
        for net, state in ((first, one), (second, other)):
            if state is None:
                without_driver.add(net)
        kinds = (one[0] if one else "none", other[0] if other else "none")
        if "clock" in kinds:
            return "clock_kept"
        if "quiet" in kinds:
            return "quiet"
        if "none" in kinds:
            return "no_window"
        key = (first, second) if first < second else (second, first)
        if key not in overlaps:
            overlaps[key] = intersect(one[1], other[1])
            if overlaps[key] and not any(a[0] <= b[1] and b[0] <= a[1] for a in one[2] for b in other[2]):
                wrapped[0] += 1
        return "overlap" if overlaps[key] else "no_overlap"

    unit = None
    outputs = [open(options.setup_out, "w")]
    if options.hold_out:
        outputs.append(open(options.hold_out, "w"))
    try:
        with open(options.spef_in) as handle:
            block = None
            for line in handle:
                if block is None:
                    if line.startswith("*D_NET"):
                        block = [line]
                        continue
                    if line.startswith("*C_UNIT"):
                        words = line.split()
                        unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
                    for output in outputs:
                        output.write(line)
                    continue
                block.append(line)
                if not line.startswith("*END"):
                    continue
                net = block[0].split()[1]
                texts = [[block[0]] for _ in outputs]
                added = [0.0 for _ in outputs]
                section = None
                for text in block[1:]:
                    if text.startswith("*"):
                        section = text.split()[0]
                    elif section == "*CAP":
                        words = text.split()
                        if len(words) == 4:
                            if node_net(words[1], node_nets) != net:
                                raise CheckError(f"net {net}: coupling {text.strip()} does not start on its own node")
                            other = node_net(words[2], node_nets)
                            if other is None:
                                raise CheckError(f"net {net}: coupling {text.strip()} to a node of no net")
                            kind = category(net, other)
                            value = float(words[3])
                            pairs[kind].add((net, other) if net < other else (other, net))
                            occurrences[kind] += 1
                            capacitance[kind] += value
                            factors = (1,) if options.unity else FACTORS[kind]
                            for index in range(len(outputs)):
                                factor = factors[index]
                                scaled = words[3] if factor == 1 else f"{value * factor:.6g}"
                                texts[index].append(f"{words[0]} {words[1]} {scaled}\n")
                                added[index] += value * (factor - 1)
                            continue
                        if len(words) != 3:
                            raise CheckError(f"net {net}: unparsed capacitor {text.strip()}")
                    for index in range(len(outputs)):
                        texts[index].append(text)
                for index, output in enumerate(outputs):
                    if added[index]:
                        words = block[0].split()
                        texts[index][0] = f"{words[0]} {words[1]} {float(words[2]) + added[index]:.6g}\n"
                    output.writelines(texts[index])
                block = None
            if block is not None:
                raise CheckError(f"{options.spef_in}: last *D_NET has no *END")
    finally:
        for output in outputs:
            output.close()
    if unit is None:
        raise CheckError(f"{options.spef_in}: no *C_UNIT")

    summary["nets_without_driver"] = len(without_driver)
    summary["overlap_only_on_the_period"] = wrapped[0]
    summary["categories"] = {name: {"pairs": len(pairs[name]), "capacitors": occurrences[name] // 2,
                                    "fF": round(capacitance[name] * unit / 2, 3)} for name, _ in CATEGORIES}
    with open(options.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    if options.driver_map:
        with open(options.driver_map, "w") as handle:
            for net, pin in sorted(drivers.items(), key=lambda item: item[1]):
                handle.write(f"{pin}\t{plain(names.get(net, net))}\n")
    return 0


SLACK = re.compile(r"^(PASS|FAIL) (\w+): (setup|hold) (\w+) (\w+): WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps, worst (\S+) to (\S+)$")
ANNOTATED = re.compile(r"^(PASS|FAIL) (\w+): parasitics (\w+) (\w+): (.*)$")
LEVEL = re.compile(r"^clock level (\w+) (\w+): late ([\d.]+) at (\S+), early ([\d.]+) at (\S+), over (\d+) sinks "
                   r"\((\d+) without arrival\); not applied$")
STAGES = re.compile(r"^clock stages (\w+) (\w+): late ([\d.]+) at (\S+) \(net (\S+)\), early ([\d.]+) at (\S+) "
                    r"\(net (\S+)\), over (\d+) stages and (\d+) loads \((\d+) unchanged\); constraint derates "
                    r"late ([\d.]+) / ([\d.]+), early ([\d.]+) / ([\d.]+)$")
STAGE_CHECK = re.compile(r"^clock stage check (\w+) (\w+): (.*)$")
END = re.compile(r"^END (\w+): (\w+) (\w+)$")
PORTS = re.compile(r"^port references (\w+) (\w+): (\d+) input and (\d+) output delays against (\d+) reference pins? "
                   r"fixed at their arrivals before the clock derates; inputs time as before, outputs lose at most "
                   r"([\d.]+) ps \((.*)\)$")
PORTS_DERATED = re.compile(r"^port references (\w+) (\w+) with the clock derates: references would move by up to "
                           r"([-+][\d.]+) ps \((.*)\)$")


def read_session(path, name, mode, corner, derates=False):
    """Figures of one timing session; anything missing or unparsed in its result lines is a failure."""
    if not os.path.exists(path):
        raise CheckError(f"no session log {path}")
    rc_path = os.path.splitext(path)[0] + ".rc"
    if not os.path.exists(rc_path):
        raise CheckError(f"no exit status {rc_path}")
    with open(rc_path) as handle:
        status = handle.read().strip()
    found = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith(("PASS ", "FAIL ")) and f" {name}:" in line:
                match = SLACK.match(line)
                annotated = ANNOTATED.match(line)
                if match and match.group(2) == name and (match.group(4), match.group(5)) == (mode, corner):
                    found[match.group(3)] = {"wns": float(match.group(6)), "tns": float(match.group(7)),
                                             "start": match.group(8), "end": match.group(9)}
                elif annotated and annotated.group(2) == name and (annotated.group(3), annotated.group(4)) == (mode, corner):
                    found["parasitics"] = (annotated.group(1), annotated.group(5))
                else:
                    raise CheckError(f"{path}: unparsed result line: {line}")
            elif line.startswith("clock level "):
                match = LEVEL.match(line)
                if not match or (match.group(1), match.group(2)) != (mode, corner):
                    raise CheckError(f"{path}: unparsed clock level line: {line}")
                found["level"] = {"late": float(match.group(3)), "late_sink": match.group(4),
                                  "early": float(match.group(5)), "early_sink": match.group(6),
                                  "sinks": int(match.group(7)), "skipped": int(match.group(8))}
            elif line.startswith("clock stages "):
                match = STAGES.match(line)
                if not match or (match.group(1), match.group(2)) != (mode, corner):
                    raise CheckError(f"{path}: unparsed clock stage line: {line}")
                found["stages"] = {"late": float(match.group(3)), "late_driver": match.group(4),
                                   "late_net": match.group(5), "early": float(match.group(6)),
                                   "early_driver": match.group(7), "early_net": match.group(8),
                                   "count": int(match.group(9)), "loads": int(match.group(10)),
                                   "unchanged": int(match.group(11)),
                                   "constraints": tuple(float(match.group(index)) for index in range(12, 16))}
            elif line.startswith("clock stage check "):
                match = STAGE_CHECK.match(line)
                if not match or (match.group(1), match.group(2)) != (mode, corner):
                    raise CheckError(f"{path}: unparsed clock stage check line: {line}")
                found["stage_check"] = match.group(3)
            elif line.startswith("port references "):
                match = PORTS_DERATED.match(line)
                if match and (match.group(1), match.group(2)) == (mode, corner):
                    found["ports_derated"] = {"move": float(match.group(3)), "where": match.group(4)}
                    continue
                match = PORTS.match(line)
                if not match or (match.group(1), match.group(2)) != (mode, corner):
                    raise CheckError(f"{path}: unparsed port reference line: {line}")
                found["ports"] = {"inputs": int(match.group(3)), "outputs": int(match.group(4)),
                                  "pins": int(match.group(5)), "loss": float(match.group(6)), "where": match.group(7)}
            elif line.startswith("END "):
                match = END.match(line)
                if not match or match.groups() != (name, mode, corner):
                    raise CheckError(f"{path}: unparsed end line: {line}")
                found["end"] = True
            elif line.startswith("FAIL"):
                raise CheckError(f"{path}: {line}")
    if status not in ("0", "1"):
        raise CheckError(f"{path}: session ended with exit status {status} (124 is the time-out)")
    wanted = ["setup", "hold", "parasitics", "end"] + (["ports", "level", "stages", "ports_derated"] if derates else [])
    if derates and "stages" in found and found["stages"]["late"] > 1 and "stage_check" not in found:
        wanted.append("stage_check")
    missing = [key for key in wanted if key not in found]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)} line")
    if found["parasitics"][0] != "PASS":
        raise CheckError(f"{path}: parasitics {found['parasitics'][1]}")
    return found


def read_paths(path, driver_nets):
    if not os.path.exists(path):
        raise CheckError(f"no path file {path}")
    rows = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "path" and len(fields) == 5 and fields[1] in CHECKS and not ended:
                try:
                    slack = float(fields[3])
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
                nets = []
                for pin in fields[4].split():
                    if pin not in driver_nets:
                        raise CheckError(f"{path}:{number}: driver {pin} has no net in the SPEF")
                    nets.append(driver_nets[pin])
                rows.append((fields[1], fields[2], slack, nets))
            elif fields[0] == "end" and len(fields) == 2 and fields[1] == str(len(rows)) and not ended:
                ended = True
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended:
        raise CheckError(f"{path}: no end line, or its count differs from the paths listed")
    return rows


def read_driver_map(path):
    if not os.path.exists(path):
        raise CheckError(f"no driver map {path}")
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            nets[fields[0]] = fields[1]
    return nets


def report(options):
    lines = []
    verdicts = []
    problems = []
    table = []
    endpoint_rows = []
    for level, folder in zip(options.levels, options.folders):
        driver_nets = read_driver_map(os.path.join(folder, "drivers.tsv"))
        for mode in options.modes:
            for corner in options.corners:
                base = os.path.join(folder, f"{mode}_{corner}")
                try:
                    if not os.path.exists(base + ".summary.json"):
                        raise CheckError(f"no rewrite summary {base}.summary.json")
                    with open(base + ".summary.json") as handle:
                        summary = json.load(handle)
                    estimate = read_session(base + "_estimate.log", "crosstalk_estimate", mode, corner, derates=True)
                    bound = {factor: read_session(os.path.join(options.bound[level], f"{mode}_{corner}_coupling{factor}.log"),
                                                  options.bound_name[level], mode, corner)
                             for factor in ("2", "0")}
                    paths = read_paths(base + "_estimate.paths.tsv", driver_nets)
                except (CheckError, OSError, ValueError, KeyError) as error:
                    problems.append(f"{level} {mode} {corner}: {error}")
                    continue
                whole = estimate["level"]
                stages = estimate["stages"]
                categories = summary["categories"]
                clocks = ", ".join(f"{name} {period:g} ps" for name, period in summary["clocks"].items())
                lines.append(f"{level} {mode} {corner}: period {summary['period_ps']:g} ps ({clocks})")
                lines.append(f"    clock derates by stage over {stages['count']} stages and {stages['loads']} loads "
                             f"({stages['unchanged']} unchanged): late {stages['late']:.4f} at {stages['late_driver']} "
                             f"(net {stages['late_net']}), early {stages['early']:.4f} at {stages['early_driver']} "
                             f"(net {stages['early_net']}), on top of the constraints' late {stages['constraints'][0]:g} "
                             f"and early {stages['constraints'][2]:g}")
                lines.append(f"    level clock factors, not applied: late {whole['late']:.4f} at {whole['late_sink']}, "
                             f"early {whole['early']:.4f} at {whole['early_sink']} over {whole['sinks']} sinks "
                             f"({whole['skipped']} without arrival)")
                ports = estimate["ports"]
                lines.append(f"    port budgets fixed at their reference arrivals before the clock derates: "
                             f"{ports['inputs']} input and {ports['outputs']} output delays against {ports['pins']} "
                             f"reference pin{'' if ports['pins'] == 1 else 's'}; outputs lose at most {ports['loss']:.2f} ps of path pessimism credit "
                             f"({ports['where']}); with the derates the references would move by up to "
                             f"{estimate['ports_derated']['move']:+.2f} ps ({estimate['ports_derated']['where']})")
                if "stage_check" in estimate:
                    lines.append(f"    derate seen on the largest stage: {estimate['stage_check']}")
                lines.append("    drivers: " + ", ".join(f"{count} {state}" for state, count in summary["drivers"].items())
                             + f"; {summary['nets_without_driver']} nets without a driver; "
                             f"{summary['overlap_only_on_the_period']} overlapping net pairs whose windows at their "
                             "first launch are apart")
                for name, text in CATEGORIES:
                    entry = categories[name]
                    lines.append(f"    {name:<10} {entry['pairs']:>8} net pairs {entry['capacitors']:>9} capacitors "
                                 f"{entry['fF']:>11.1f} fF  ({text})")
                for check in CHECKS:
                    figure = estimate[check]
                    table.append((level, mode, corner, check, figure["wns"], figure["tns"],
                                  bound["2" if check == "setup" else "0"][check]["wns"], figure["start"], figure["end"]))
                    verdict = "PASS" if figure["wns"] >= 0 else "FAIL"
                    verdicts.append(f"{verdict} crosstalk: {level} {check} {mode} {corner}: WNS {figure['wns']:.1f} ps, "
                                    f"TNS {figure['tns']:.1f} ps, worst {figure['start']} to {figure['end']}")
                for check, endpoint, slack, nets in paths:
                    endpoint_rows.append((level, mode, corner, check, endpoint, slack, nets))

    header = (f"{'level':<5} {'mode':<6} {'corner':<6} {'check':<6} {'WNS (ps)':>9} {'TNS (ps)':>10} "
              f"{'bound WNS':>10}  worst path")
    lines.append("")
    lines.append(header)
    for level, mode, corner, check, wns, tns, bound_wns, start, end in table:
        lines.append(f"{level:<5} {mode:<6} {corner:<6} {check:<6} {wns:9.1f} {tns:10.1f} {bound_wns:10.1f}  {start} to {end}")
    lines.append("")
    lines.append("The bound column is the same timing with every coupling doubled (setup) or dropped (hold). The "
                 "estimate is not a signal integrity analysis, and glitch noise is not analysed.")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(options.endpoints, "w") as handle:
        handle.write("level\tmode\tcorner\tcheck\tendpoint\tslack\tnets\n")
        for level, mode, corner, check, endpoint, slack, nets in endpoint_rows:
            handle.write(f"{level}\t{mode}\t{corner}\t{check}\t{endpoint}\t{slack:.1f}\t{' '.join(nets)}\n")
    print("\n".join(lines))
    for line in verdicts:
        print(line)
    for text in problems:
        print(f"FAIL crosstalk: {text}")
    return 1 if problems or any(line.startswith("FAIL") for line in verdicts) else 0


def unity(options):
    """The rewrite with every factor 1 must time exactly as the plain flat file."""
    plain_run = read_session(options.plain, "crosstalk_plain", options.mode, options.corner)
    unity_run = read_session(options.unity_log, "crosstalk_unity", options.mode, options.corner)
    failed = False
    for check in CHECKS:
        same = all(plain_run[check][key] == unity_run[check][key] for key in ("wns", "tns", "start", "end"))
        verdict = "PASS" if same else "FAIL"
        failed |= not same
        print(f"{verdict} crosstalk_unity: {check} {options.mode} {options.corner}: rewrite with every factor 1 WNS "
              f"{unity_run[check]['wns']:.1f} ps, TNS {unity_run[check]['tns']:.1f} ps; plain flat file WNS "
              f"{plain_run[check]['wns']:.1f} ps, TNS {plain_run[check]['tns']:.1f} ps")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    spef = commands.add_parser("spef", help="couplings to grounded capacitance by switching windows")
    spef.add_argument("--spef-in", required=True)
    spef.add_argument("--level", required=True)
    spef.add_argument("--mode")
    spef.add_argument("--corner")
    spef.add_argument("--late", help="window file of the session with every coupling doubled")
    spef.add_argument("--early", help="window file of the session without coupling")
    spef.add_argument("--unity", action="store_true", help="every coupling once, for the self-check")
    spef.add_argument("--setup-out", required=True)
    spef.add_argument("--hold-out")
    spef.add_argument("--summary", required=True)
    spef.add_argument("--driver-map")

    summary = commands.add_parser("report", help="estimate figures, verdicts and failing endpoints")
    summary.add_argument("--levels", nargs="+", required=True)
    summary.add_argument("--folders", nargs="+", required=True)
    summary.add_argument("--bound", nargs="+", required=True, help="LEVEL=FOLDER=CHECK_NAME of the bound sessions")
    summary.add_argument("--modes", nargs="+", required=True)
    summary.add_argument("--corners", nargs="+", required=True)
    summary.add_argument("--output", required=True)
    summary.add_argument("--endpoints", required=True)

    same = commands.add_parser("unity", help="the factor-1 rewrite against the plain flat file")
    same.add_argument("--plain", required=True)
    same.add_argument("--unity-log", required=True)
    same.add_argument("--mode", required=True)
    same.add_argument("--corner", required=True)

    options = parser.parse_args()
    try:
        if options.command == "spef":
            if not options.unity and not (options.late and options.early and options.hold_out and options.mode
                                          and options.corner):
                raise CheckError("spef needs --late, --early, --hold-out, --mode and --corner, or --unity")
            return rewrite(options)
        if options.command == "report":
            if len(options.levels) != len(options.folders):
                raise CheckError("one folder per level")
            options.bound_name = {}
            bound = {}
            for entry in options.bound:
                level, folder, name = entry.split("=")
                bound[level] = folder
                options.bound_name[level] = name
            options.bound = bound
            return report(options)
        return unity(options)
    except (CheckError, OSError) as error:
        print(f"FAIL crosstalk{'_unity' if options.command == 'unity' else ''}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
