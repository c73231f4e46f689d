#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

LIMIT_PS = 2.0
AGREE_PS = 0.05
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}


def fail(text):
    print(f"FAIL model_check: {text}")
    sys.exit(1)


# liberty pins with an arc or a check
def liberty_pins(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    stack = []
    pins = {}
    buses = {}
    cell = None
    for line in lines:
        match = header.match(line)
        if match:
            kind, name = match.groups()
            stack.append((kind, name))
            if kind == "cell":
                cell = name
            if kind == "pin":
                pins[name] = {"direction": None, "types": set(), "bus": None}
                for outer_kind, outer_name in stack[:-1]:
                    if outer_kind == "bus":
                        pins[name]["bus"] = outer_name
            if kind == "bus":
                buses[name] = None
        else:
            owner = next((entry for entry in reversed(stack) if entry[0] in ("pin", "bus")), None)
            attribute = re.match(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute and owner:
                key, value = attribute.groups()
                if key == "direction" and stack[-1] == owner:
                    if owner[0] == "pin":
                        pins[owner[1]]["direction"] = value
                    else:
                        buses[owner[1]] = value
                if key == "timing_type" and stack[-1][0] == "timing" and owner[0] == "pin":
                    pins[owner[1]]["types"].add(value)
        opened = line.count("{") - (1 if match else 0)
        closed = line.count("}")
        for _ in range(max(opened, 0)):
            stack.append(("", ""))
        for _ in range(closed):
            if stack:
                stack.pop()
    if cell is None or not pins:
        fail(f"{path}: no cell or no pins")
    for name, pin in pins.items():
        if pin["direction"] is None and pin["bus"]:
            pin["direction"] = buses[pin["bus"]]
        if pin["direction"] is None:
            fail(f"{path}: pin {name} has no direction")
    return cell, pins


def pins_under_test(pins):
    chosen = []
    for name, pin in pins.items():
        types = pin["types"] - CLOCK_TYPES
        if types:
            chosen.append((name, pin["direction"], ",".join(sorted(types))))
    return chosen


def write_pins(path, chosen):
    with open(path, "w") as out:
        out.write("pin\tdirection\ttiming_types\n")
        for row in chosen:
            out.write("\t".join(row) + "\n")


def write_wrapper(path, cell, pins):
    ports = {}
    for name, pin in pins.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            base, index = match.group(1), int(match.group(2))
            entry = ports.setdefault(base, [pin["direction"], []])
            entry[1].append(index)
        else:
            ports[name] = [pin["direction"], None]
    with open(path, "w") as out:
        out.write(f"// written by scripts/model_check.py from the {cell} timing model\n")
        out.write(f"module {cell}_wrapper ({', '.join(ports)});\n")
        for name, (direction, indices) in ports.items():
            width = f"[{max(indices)}:{min(indices)}] " if indices is not None else ""
            out.write(f"  {direction} {width}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in ports)
        out.write(f"  {cell} u_model (\n    {connections}\n  );\nendmodule\n")


# clock edge times of a create_clock waveform, counted from 1 as in -edges
def edge_time(period, waveform, number):
    rise, fall = waveform
    cycle = (number - 1) // 2
    return (rise if number % 2 else fall) + cycle * period


def wrapper_sdc(source, target, dropped_path):
    text = open(source).read().replace("\\\n", " ")
    clocks = {}
    ports = {}
    lines = []
    dropped = []
    last_clock = -1
    generated = {}
    generated_budgets = {}
    multicycles = []
    for line in text.splitlines():
        stripped = line.strip()
        words = stripped.split()
        if stripped.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", stripped).group(1)
            period = float(re.search(r"-period\s+(\S+)", stripped).group(1))
            waveform = re.search(r"-waveform\s+\{([^}]*)\}", stripped)
            shape = [float(value) for value in waveform.group(1).split()] if waveform else [0.0, period / 2]
            clocks[name] = (period, shape)
            port = re.search(r"get_ports\s+(\S+?)\]", stripped)
            if port:
                ports[port.group(1)] = name
            lines.append(line)
            last_clock = len(lines) - 1
            continue
        if stripped.startswith("create_generated_clock"):
            # The model times every arc from its clock port, so a clock made inside the row becomes its master
            # with a multicycle on the ports that count from it, as the chip would time them.
            name = re.search(r"-name\s+(\S+)", stripped).group(1)
            master = ports.get(re.search(r"-source\s+\[get_ports\s+(\S+?)\]", stripped).group(1))
            if master is None:
                fail(f"{source}: generated clock {name} has no master clock on a port")
            period, shape = clocks[master]
            edges = re.search(r"-edges\s+\{([^}]*)\}", stripped)
            divide = re.search(r"-divide_by\s+(\d+)", stripped)
            if edges:
                first, second, third = [int(value) for value in edges.group(1).split()]
                start = edge_time(period, shape, first)
                new_period = edge_time(period, shape, third) - start
                if start != shape[0]:
                    fail(f"{source}: generated clock {name} does not rise with {master}")
            elif divide:
                new_period = period * int(divide.group(1))
            else:
                fail(f"{source}: generated clock {name} has neither -edges nor -divide_by")
            cycles = new_period / period
            if cycles != int(cycles):
                fail(f"{source}: generated clock {name} is no whole multiple of {master}")
            generated[name] = (master, int(cycles))
            dropped.append(f"{master} with a multicycle of {int(cycles)} in the wrapper: {stripped}")
            continue
        assigned = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", stripped)
        if assigned and assigned.group(2) in generated:
            generated_budgets[assigned.group(1)] = generated[assigned.group(2)]
        delay = re.match(r"(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-max\s+\S+\s+(.+)$", stripped)
        if delay and delay.group(2) in generated_budgets:
            master, cycles = generated_budgets[delay.group(2)]
            side = "-from" if delay.group(1) == "set_input_delay" else "-to"
            multicycles.append(f"set_multicycle_path {cycles} -setup {side} {delay.group(3)}")
            multicycles.append(f"set_multicycle_path {cycles - 1} -hold {side} {delay.group(3)}")
        line = re.sub(r"\[get_clocks\s+\{([^}]*)\}\]", lambda match: "[get_clocks {" + " ".join(
            name for name in match.group(1).split() if name not in generated) + "}]", line)
        if re.search(r"\b(get_pins|get_cells|get_nets|get_lib_cells|all_registers)\b", stripped) and not stripped.startswith("#"):
            dropped.append(f"not in the wrapper: {stripped}")
            continue
        if words[:1] == ["source"] and stripped.endswith("sdc.tcl"):
            dropped.append(f"budgets against the clock's own edge, as in the flat session: {stripped}")
            continue
        line = re.sub(r"\[at_mean_arrival\s+(\w+)\]",
                      lambda match: f"[list -clock {generated.get(match.group(1), (match.group(1),))[0]}]", line)
        lines.append(line)
    if last_clock < 0:
        fail(f"{source}: no clock")
    lines += multicycles
    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(dropped_path, "w") as out:
        out.write("\n".join(dropped) + "\n")
    return dropped


def flat_sdc(source, target):
    """The row's constraints with every port budget against its clock's own edge, for the flat session at the row's
    ports. A budget on a clock generated inside the row leaves out that clock's source latency, as the wrapper's
    multicycle on the master clock does."""
    text = open(source).read()
    generated = set(re.findall(r"create_generated_clock\s+-name\s+(\S+)", text))
    lines = []
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.split()[:1] == ["source"] and stripped.endswith("sdc.tcl"):
            continue
        line = re.sub(r"\[at_mean_arrival\s+(\w+)\]", lambda match: f"[list -clock {match.group(1)}" + (
            " -source_latency_included]" if match.group(1) in generated else "]"), line)
        lines.append(line)
    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")


# sessions side by side, each with its wall time and peak memory
def run_sessions(sessions, jobs, timeout):
    waiting = list(sessions)
    running = {}
    results = {}
    while waiting or running:
        while waiting and len(running) < jobs:
            session = waiting.pop(0)
            log = open(session["log"], "w")
            environment = dict(os.environ, **session["env"])
            process = subprocess.Popen(session["command"], stdout=log, stderr=subprocess.STDOUT, env=environment)
            running[process.pid] = (session, process, log, time.time())
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        session, process, log, start = running.pop(pid)
        log.close()
        elapsed = time.time() - start
        code = os.waitstatus_to_exitcode(status)
        results[session["name"]] = {"status": code, "seconds": elapsed, "memory_mb": usage.ru_maxrss / 1024}
        for other_pid, (other, other_process, _, other_start) in list(running.items()):
            if time.time() - other_start > timeout:
                other_process.kill()
    return results


def session_command(pnr, threads, script):
    return shlex.split(pnr) + ["-threads", str(threads), script]


def read_table(path, tag, problems):
    rows = {}
    if not os.path.exists(path):
        problems.append(f"{tag}: no table {path}")
        return None
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or not lines[-1].startswith("# end of table"):
        problems.append(f"{tag}: table {path} did not finish")
        return None
    header = lines[0].split("\t")
    expected = ["instance", "pin", "direction", "check", "slack", "boundary", "arrival", "startpoint", "endpoint",
                "load_slack", "reason"]
    if header != expected:
        problems.append(f"{tag}: table {path} has the header {header}")
        return None
    count = int(re.search(r"(\d+) rows", lines[-1]).group(1))
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != len(expected):
            problems.append(f"{tag}: {path} line {number} cannot be parsed: {line}")
            continue
        row = dict(zip(expected, fields))
        for key in ("slack", "load_slack", "arrival"):
            value = row[key]
            if value in ("none", "-", ""):
                row[key] = None
            else:
                try:
                    row[key] = float(value)
                except ValueError:
                    problems.append(f"{tag}: {path} line {number}: {key} '{value}' is not a number")
                    row[key] = None
        rows[(row["instance"], row["pin"], row["check"])] = row
    if len(rows) != count:
        problems.append(f"{tag}: {path} holds {len(rows)} rows, its end line says {count}")
    return rows


def pin_class(level, name):
    if level == "tile":
        for prefix, label in (("col_", "lanes"), ("ctx_", "ctx"), ("fp_", "fp"), ("scan_", "scan")):
            if name.startswith(prefix):
                return label
        return "control"
    for prefix, label in (("col_", "lanes"), ("fill_", "streams"), ("drain_", "streams"), ("axi_", "axi"),
                          ("scan_", "scan"), ("stall_", "stall")):
        if name.startswith(prefix):
            return label
    return "control"


def fmt(value, digits=2):
    return "none" if value is None else f"{value:.{digits}f}"


def compare(args, level, chosen, sessions, timings, problems, extra_report=""):
    directions = {name: direction for name, direction, _ in chosen}
    records = []
    agreement = []
    for mode in args.modes:
        for corner in args.corners:
            tables = {}
            for view in ("model", "flat"):
                name = f"{view}_{mode}_{corner}"
                result = timings.get(name)
                if result is None:
                    problems.append(f"session {name} did not run")
                    continue
                if result["status"] != 0:
                    problems.append(f"session {name} exited with {result['status']}, see {sessions[name]['log']}")
                tables[view] = read_table(sessions[name]["env"]["TABLE"], name, problems)
            if None in tables.values() or len(tables) != 2:
                continue
            model, flat = tables["model"], tables["flat"]
            keys = sorted(set(model) | set(flat))
            instances = sorted({key[0] for key in keys})
            for key in keys:
                instance, pin, check = key
                if key not in model or key not in flat:
                    problems.append(f"{mode} {corner}: {instance} {pin} {check} is in only one view")
                    continue
                if pin not in directions:
                    problems.append(f"{mode} {corner}: {pin} is not a pin under test")
                    continue
                for view, row in (("model", model[key]), ("flat", flat[key])):
                    if row["slack"] is not None and row["load_slack"] is not None:
                        gap = abs(row["slack"] - row["load_slack"])
                        agreement.append(gap)
                        if gap > AGREE_PS:
                            problems.append(f"{view} {mode} {corner}: {instance} {pin} {check}: path slack "
                                            f"{row['slack']:.3f} but load slack {row['load_slack']:.3f}")
                records.append({
                    "instance": instance, "pin": pin, "direction": directions[pin], "mode": mode, "corner": corner,
                    "check": check, "model": model[key]["slack"], "flat": flat[key]["slack"],
                    "model_arrival": model[key]["arrival"], "flat_arrival": flat[key]["arrival"],
                    "boundary": flat[key]["boundary"], "flat_start": flat[key]["startpoint"],
                    "flat_end": flat[key]["endpoint"], "model_start": model[key]["startpoint"],
                    "model_end": model[key]["endpoint"],
                    "reason": model[key]["reason"] if model[key]["slack"] is None else flat[key]["reason"],
                    "class": pin_class(level, pin)})
            expected = len(instances) * len(chosen) * 2
            if len(keys) != expected:
                problems.append(f"{mode} {corner}: {len(keys)} pin checks, {expected} expected "
                                f"({len(instances)} instances, {len(chosen)} pins)")

    kinder = []
    one_sided = []
    neither = []
    for record in records:
        model, flat = record["model"], record["flat"]
        if model is None and flat is None:
            record["difference"] = None
            neither.append(record)
        elif model is None or flat is None:
            record["difference"] = None
            one_sided.append(record)
        else:
            record["difference"] = model - flat
            if record["difference"] > LIMIT_PS:
                kinder.append(record)

    with open(os.path.join(args.dir, f"{level}_model_check.tsv"), "w", newline="") as out:
        writer = csv.writer(out, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "pin", "direction", "mode", "corner", "check", "model_slack_ps", "flat_slack_ps",
                         "difference_ps", "class", "boundary", "model_arrival_ps", "flat_arrival_ps",
                         "flat_startpoint", "flat_endpoint", "model_startpoint", "model_endpoint", "reason"])
        for record in records:
            writer.writerow([record["instance"], record["pin"], record["direction"], record["mode"], record["corner"],
                             record["check"], fmt(record["model"]), fmt(record["flat"]), fmt(record["difference"]),
                             record["class"], record["boundary"], fmt(record["model_arrival"]),
                             fmt(record["flat_arrival"]), record["flat_start"], record["flat_end"],
                             record["model_start"], record["model_end"], record["reason"]])

    lines = []
    compared = [record for record in records if record["difference"] is not None]
    full_name = lambda record: record["pin"] if record["instance"] == "-" else f"{record['instance']}/{record['pin']}"
    lines.append(f"{level} model against flat timing, kinder limit {LIMIT_PS:.1f} ps (model slack above flat slack)")
    lines.append(f"{len(records)} pin checks: {len(compared)} timed in both views, {len(one_sided)} in one view only, "
                 f"{len(neither)} in neither")
    if agreement:
        lines.append(f"path slack against load slack: {len(agreement)} pairs, largest gap {max(agreement):.3f} ps")
    lines.append("")
    lines.append("class     check  mode   corner   pins  kinder  most kinder (ps)  pin                                  "
                 "most pessimistic (ps)  pin")
    summary = {}
    for record in compared:
        summary.setdefault((record["class"], record["check"], record["mode"], record["corner"]), []).append(record)
    for key in sorted(summary):
        group = summary[key]
        high = max(group, key=lambda record: record["difference"])
        low = min(group, key=lambda record: record["difference"])
        count = sum(1 for record in group if record["difference"] > LIMIT_PS)
        lines.append(f"{key[0]:<9} {key[1]:<6} {key[2]:<6} {key[3]:<6} {len(group):>6} {count:>7} "
                     f"{high['difference']:>+17.2f}  {full_name(high):<36} {low['difference']:>+21.2f}  {full_name(low)}")
    lines.append("")
    lines.append("arrival at the boundary, model less flat (ps), by direction: the outside driver's output for a pin into")
    lines.append("the instance, the first outside load for a pin out of it")
    lines.append("class     direction check  mode   corner   pins      least       most")
    spread = {}
    for record in compared:
        if record["model_arrival"] is not None and record["flat_arrival"] is not None:
            spread.setdefault((record["class"], record["direction"], record["check"], record["mode"], record["corner"]),
                              []).append(record["model_arrival"] - record["flat_arrival"])
    for key in sorted(spread):
        values = spread[key]
        lines.append(f"{key[0]:<9} {key[1]:<9} {key[2]:<6} {key[3]:<6} {key[4]:<6} {len(values):>6} "
                     f"{min(values):>+10.2f} {max(values):>+10.2f}")
    if one_sided:
        lines.append("")
        lines.append("timed in one view only:")
        for record in one_sided:
            lines.append(f"  {full_name(record)} {record['check']} {record['mode']} {record['corner']}: model "
                         f"{fmt(record['model'])}, flat {fmt(record['flat'])}, {record['reason']}")
    if neither:
        lines.append("")
        lines.append("timed in neither view:")
        reasons = {}
        for record in neither:
            reasons.setdefault((record["mode"], record["check"], record["reason"]), []).append(record)
        for (mode, check, reason), group in sorted(reasons.items()):
            names = sorted({record["pin"] for record in group})
            shown = ", ".join(names[:12]) + (f" and {len(names) - 12} more" if len(names) > 12 else "")
            lines.append(f"  {mode} {check}: {len(group)} pin checks, {reason}: {shown}")
    lines.append("")
    lines.append("session            status  seconds  peak memory (MB)")
    for name in sorted(timings):
        result = timings[name]
        lines.append(f"{name:<18} {result['status']:>6} {result['seconds']:>8.1f} {result['memory_mb']:>17.0f}")
    if extra_report:
        lines.append("")
        lines.append(extra_report)

    verdicts = []
    for problem in problems:
        verdicts.append(f"FAIL model_check: {level}: {problem}")
    for record in one_sided:
        verdicts.append(f"FAIL model_check: {level} {full_name(record)} {record['check']} {record['mode']} "
                        f"{record['corner']}: a path in one view only (model {fmt(record['model'])}, flat "
                        f"{fmt(record['flat'])})")
    if kinder:
        groups = {}
        for record in kinder:
            groups.setdefault((record["check"], record["mode"], record["corner"]), []).append(record)
        for (check, mode, corner), group in sorted(groups.items()):
            worst = max(group, key=lambda record: record["difference"])
            verdicts.append(f"FAIL model_check: {level} {check} {mode} {corner}: the model is kinder than flat timing "
                            f"by more than {LIMIT_PS:.0f} ps at {len(group)} pin checks, most {worst['difference']:+.2f} "
                            f"ps at {full_name(worst)} (model {worst['model']:.2f}, flat {worst['flat']:.2f} ps)")
    if compared:
        high = max(compared, key=lambda record: record["difference"])
        low = min(compared, key=lambda record: record["difference"])
        if not kinder and not problems and not one_sided:
            verdicts.append(f"PASS model_check: {level}: {len(compared)} pin checks within {LIMIT_PS:.0f} ps, most kinder "
                            f"{high['difference']:+.2f} ps at {full_name(high)} ({high['check']} {high['mode']} "
                            f"{high['corner']}), {len(neither)} untimed in both views")
        verdicts.append(f"RECORD model_check: {level}: largest pessimism {low['difference']:+.2f} ps at "
                        f"{full_name(low)}, {low['check']} {low['mode']} {low['corner']} (model {low['model']:.2f}, "
                        f"flat {low['flat']:.2f} ps)")
    else:
        verdicts.append(f"FAIL model_check: {level}: no pin timed in both views")
    lines.append("")
    lines.extend(verdicts)
    with open(os.path.join(args.dir, f"{level}_model_check.rpt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    for verdict in verdicts:
        print(verdict)
    return records, not any(verdict.startswith("FAIL") for verdict in verdicts)


# the worst pins of each class, and the named ones, for full path reports
def choose_paths(records, path):
    chosen = {}
    def keep(label, group):
        group = [record for record in group if record["difference"] is not None]
        if group:
            chosen[label] = max(group, key=lambda record: record["difference"])
    keep("lane_out_tile7", [r for r in records if r["instance"].startswith("g_tile[7]") and r["pin"].startswith("col_")
                            and r["direction"] == "output"])
    keep("scan_out", [r for r in records if r["pin"].startswith("scan_out")])
    keep("scan_in_tile5", [r for r in records if r["instance"].startswith("g_tile[5]") and r["pin"].startswith("scan_in")])
    for label in sorted({record["class"] for record in records}):
        for check in ("setup", "hold"):
            keep(f"{label}_{check}", [r for r in records if r["class"] == label and r["check"] == check])
    with open(path, "w") as out:
        out.write("label\tinstance\tpin\tdirection\tmode\tcorner\tcheck\tdifference_ps\n")
        for label, record in chosen.items():
            out.write("\t".join([label, record["instance"], record["pin"], record["direction"], record["mode"],
                                 record["corner"], record["check"], f"{record['difference']:.2f}"]) + "\n")
    return chosen


def main():
    parser = argparse.ArgumentParser(description="timing model against flat timing at every pin of the model")
    parser.add_argument("level", choices=["tile", "row"])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--sdc", required=True, help="row constraints, {mode} in the name")
    parser.add_argument("--flat-spef", help="row level: parasitics of the row with the tiles' metal in place, which "
                        "the row's model is written from")
    parser.add_argument("--port-sdc", help="tile level: the row's constraints with the reference pins of the row's "
                        "own timing, {mode} and {corner} in the name")
    parser.add_argument("--model", required=True, help="the model's Liberty, {corner} in the name")
    parser.add_argument("--row-netlist", required=True)
    parser.add_argument("--row-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--paths", action="store_true", help="also write the full paths of the worst pins")
    args = parser.parse_args()
    os.makedirs(args.dir, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_check.tcl")
    level = args.level
    problems = []

    models = {corner: args.model.format(corner=corner) for corner in args.corners}
    inputs = [args.row_netlist, args.row_spef, args.tile_netlist, args.tile_spef] + list(models.values()) + [
        args.sdc.format(mode=mode) for mode in args.modes]
    if level == "tile" and args.port_sdc:
        inputs += [args.port_sdc.format(mode=mode, corner=corner) for mode in args.modes for corner in args.corners]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail(f"{level}: cannot read {', '.join(missing)}")
    chosen_by_corner = {}
    cell = None
    for corner, path in models.items():
        cell, pins = liberty_pins(path)
        chosen = pins_under_test(pins)
        if not chosen:
            fail(f"{level}: {path} has no pin with an arc or a check")
        chosen_by_corner[corner] = chosen
        if corner == args.corners[0] and level == "row":
            write_wrapper(os.path.join(args.dir, "wrapper.v"), cell, pins)
    first = chosen_by_corner[args.corners[0]]
    for corner, chosen in chosen_by_corner.items():
        if [row[:2] for row in chosen] != [row[:2] for row in first]:
            problems.append(f"the {corner} model has other pins under test than the {args.corners[0]} one")
    pins_path = os.path.join(args.dir, "pins.tsv")
    write_pins(pins_path, first)

    common = {"LEVEL": level, "PINS": pins_path, "ROW_NETLIST": args.row_netlist, "ROW_SPEF": args.row_spef,
              "TILE_NETLIST": args.tile_netlist, "TILE_SPEF": args.tile_spef}
    command = session_command(args.pnr, args.threads, script)

    def session(view, mode, corner, extra):
        name = f"{view}_{mode}_{corner}"
        environment = dict(common, VIEW=view, MODE=mode, CORNER=corner, SDC=args.sdc.format(mode=mode),
                           TABLE=os.path.join(args.dir, f"{name}.tsv"))
        environment.update(extra)
        return {"name": name, "command": command, "log": os.path.join(args.dir, f"{name}.log"), "env": environment}

    sessions = {}
    timings = {}
    extra_report = ""
    def reference_clocks(mode):
        return " ".join(dict.fromkeys(re.findall(r"at_mean_arrival\s+(\w+)", open(args.sdc.format(mode=mode)).read())))

    if level == "tile":
        for mode in args.modes:
            for corner in args.corners:
                for view in ("model", "flat"):
                    extra = {"REFERENCE_CLOCKS": reference_clocks(mode),
                             "REFERENCE_REPORT": os.path.join(args.dir, f"references_{view}_{mode}_{corner}.tsv")}
                    if view == "model":
                        extra["TILE_LIB"] = models[corner]
                    if args.port_sdc:
                        extra["SDC"] = args.port_sdc.format(mode=mode, corner=corner)
                    sessions[f"{view}_{mode}_{corner}"] = session(view, mode, corner, extra)
        timings.update(run_sessions(list(sessions.values()), args.jobs, args.timeout))
        extra_report = ("register nearest the mean clock arrival as each view would pick it (early and late clock "
                        "arrival, ps)" + ("; both views count the budgets from the pins of the port constraints:"
                                          if args.port_sdc else ", from which each view counts the budgets:"))
        for mode in args.modes:
            for corner in args.corners:
                for view in ("model", "flat"):
                    path = os.path.join(args.dir, f"references_{view}_{mode}_{corner}.tsv")
                    if not os.path.exists(path):
                        problems.append(f"session {view}_{mode}_{corner} named no reference pin")
                        continue
                    for line in open(path).read().splitlines():
                        clock, pin, early, late = line.split("\t")
                        extra_report += (f"\n  {view:<5} {mode:<5} {corner:<4} {clock:<8} {float(early):8.2f} "
                                         f"{float(late):8.2f}  {pin}")
    else:
        dropped_lines = []
        for mode in args.modes:
            sdc = args.sdc.format(mode=mode)
            wrapper = os.path.join(args.dir, f"wrapper_{mode}.sdc")
            dropped = wrapper_sdc(sdc, wrapper, os.path.join(args.dir, f"wrapper_{mode}.dropped"))
            dropped_lines += [f"{mode}: {line}" for line in dropped]
            flat_constraints = os.path.join(args.dir, f"flat_{mode}.sdc")
            flat_sdc(sdc, flat_constraints)
            for corner in args.corners:
                extra = {"PORT_BUDGETS": "edge", "SDC": flat_constraints}
                if args.flat_spef:
                    extra["FLAT_SPEF"] = args.flat_spef
                sessions[f"flat_{mode}_{corner}"] = session("flat", mode, corner, extra)
                sessions[f"model_{mode}_{corner}"] = session("model", mode, corner, {
                    "ROW_LIB": models[corner], "WRAPPER": os.path.join(args.dir, "wrapper.v"), "SDC": wrapper,
                    "PORT_BUDGETS": "edge"})
                del sessions[f"model_{mode}_{corner}"]["env"]["ROW_SPEF"]
        timings.update(run_sessions(list(sessions.values()), args.jobs, args.timeout))
        extra_report = "constraints the wrapper reads differently from the row:\n" + "\n".join(
            f"  {line}" for line in dropped_lines)
    extra_report += "\ninputs (SHA-256):"
    for path in dict.fromkeys(inputs):
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        extra_report += f"\n  {digest[:16]}  {path}"
    records, passed = compare(args, level, first, sessions, timings, problems, extra_report)
    if args.paths:
        chosen = choose_paths(records, os.path.join(args.dir, "paths.tsv"))
        os.makedirs(os.path.join(args.dir, "paths"), exist_ok=True)
        wanted = {(record["mode"], record["corner"]) for record in chosen.values()}
        again = []
        for name, entry in sessions.items():
            view, mode, corner = name.split("_")
            if (mode, corner) in wanted:
                entry = dict(entry, name=f"paths_{name}", log=os.path.join(args.dir, f"paths_{name}.log"),
                             env=dict(entry["env"], TABLE=os.path.join(args.dir, f"paths_{name}.tsv"), ONLY_PATHS="1",
                                      PATHS=os.path.join(args.dir, "paths.tsv"), PATHS_DIR=os.path.join(args.dir, "paths")))
                again.append(entry)
        results = run_sessions(again, args.jobs, args.timeout)
        for label, record in chosen.items():
            for view in ("model", "flat"):
                report = os.path.join(args.dir, "paths", f"{label}_{view}.rpt")
                state = "written" if os.path.exists(report) else "MISSING"
                print(f"path {label} {view}: {record['instance']}/{record['pin']} {record['check']} {record['mode']} "
                      f"{record['corner']} ({record['difference']:+.2f} ps): {report} {state}")
        if any(result["status"] for result in results.values()):
            print("FAIL model_check: a path session failed")
            passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
