#!/usr/bin/env python3

import argparse
import re
import sys

PIN_LINE = re.compile(r"^\s*(\d+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")
END_LINE = re.compile(r"^\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")


def plain(name):
    return name.replace("\\", "")


def paths(path, violated_only):
    """Endpoint, check, slack and driving pins of each path in a report_checks listing."""
    found = []
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                current = {"drivers": [], "end": None, "check": None}
            elif current is None:
                continue
            elif line.startswith("Path Type:"):
                current["check"] = {"max": "setup", "min": "hold"}[line.split()[2]]
            elif "data arrival time" in line:
                current["closed"] = True
            elif "slack" in line and line.split()[1:2] == ["slack"]:
                current["slack"] = float(line.split()[0])
                if not violated_only or current["slack"] < 0:
                    found.append(current)
                current = None
            elif not current.get("closed"):
                match = PIN_LINE.match(line)
                if match:
                    current["drivers"].append(match.group(2))
                    continue
                match = END_LINE.match(line)
                if match and current["drivers"]:
                    current["end"] = match.group(1)
    return found


def pin_nets(path, pins):
    """Net of each wanted instance pin or port, from the connections of a DEF's NETS section."""
    nets = {}
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            tokens = " ".join(statement).split()
            statement = []
            index = 2
            while index + 3 < len(tokens) and tokens[index] == "(":
                key = (plain(tokens[index + 1]), plain(tokens[index + 2]))
                if key in pins:
                    nets[key] = plain(tokens[1])
                index += 4
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", nargs="+", required=True, help="MODE_CORNER[_SUFFIX].rpt listings")
    parser.add_argument("--all", action="store_true", help="take met paths too")
    parser.add_argument("--mode", help="mode of a listing whose name does not give it")
    parser.add_argument("--corner", help="corner of a listing whose name does not give it")
    parser.add_argument("--output", required=True)
    parser.add_argument("--append", action="store_true")
    options = parser.parse_args()

    records = []
    for report in options.report:
        stem = report.rsplit("/", 1)[-1].rsplit(".", 1)[0].split("_")
        mode = options.mode or stem[0]
        corner = options.corner or stem[1]
        for path in paths(report, not options.all):
            records.append((mode, corner, path))

    def key(pin):
        pin = plain(pin)
        if "/" not in pin:
            return ("PIN", pin)
        instance, _, name = pin.rpartition("/")
        return (instance, name)

    wanted = {key(pin) for _, _, path in records for pin in path["drivers"]}
    nets = pin_nets(options.def_file, wanted)
    missing = sorted(wanted - set(nets))
    if missing:
        print(f"no net for {len(missing)} pins, first {missing[0]}")
        return 1
    with open(options.output, "a" if options.append else "w") as handle:
        if not options.append:
            handle.write("level\tmode\tcorner\tcheck\tendpoint\tslack\tnets\n")
        for mode, corner, path in records:
            names = " ".join(dict.fromkeys(nets[key(pin)] for pin in path["drivers"]))
            handle.write(f"{options.level}\t{mode}\t{corner}\t{path['check']}\t{plain(path['end'])}\t"
                         f"{path['slack']:.1f}\t{names}\n")
    print(f"{len(records)} paths written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
