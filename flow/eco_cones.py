#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists of the row.

Registers are matched by name without the type suffix that synthesis appends
(such as $_SDFF_PP0_). Every endpoint (register data input, output port,
macro input pin) whose fan-in cone differs between the base and the patched
netlist, and every new register, is listed with the cells of its cone in the
patched netlist. The layout script rebuilds those cones in the routed
database and sweeps what no longer serves.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9_]*$")
FLAVOUR = re.compile(r"(x[0-9p]+)?(_ASAP7_75t_(R|L|SL))$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def tcl(value):
    """A Tcl list or dict literal of a value; every word is braced, since names hold brackets and dollars."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(str(key))} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if "{" in text or "}" in text or text.endswith("\\"):
        sys.exit(f"eco: the name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    return SUFFIX.sub("", name)


def function_of(cell):
    """The logic function of a cell: its name without drive strength and threshold flavour."""
    return FLAVOUR.sub("", cell)


def read_liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions on integers."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = function_of(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"!(\w+)", r"(ONES ^ \1)", text)
                    text = re.sub(r"\b1\b", "ONES", text.replace("*", "&").replace("+", "|"))
                    functions[(cell, pin)] = text
    return functions


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:]
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("input", "output", "wire", "module"):
                continue
            if cell not in directions:
                sys.exit(f"eco: cell {cell} of {name} is in no LEF")
            name = name.strip()
            connections = {}
            bits = []
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    # a bus of a macro, most significant bit first
                    nets = [bit.strip() for bit in net.strip("{}").split(",")]
                    bits += [(f"{pin}[{len(nets) - 1 - index}]", bit) for index, bit in enumerate(nets)]
                elif net:
                    bits.append((pin, net.strip()))
            for pin, net in bits:
                direction = directions[cell].get(pin)
                if direction is None:
                    sys.exit(f"eco: {cell} has no pin {pin}")
                connections[pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.cells[name] = {"cell": cell, "pins": connections}
        self.directions = directions
        self.registers = {register_name(n): n for n, c in self.cells.items() if self.is_register(c["cell"])}
        self.macros = {n for n, c in self.cells.items() if self.is_macro(c["cell"])}

    @staticmethod
    def is_register(cell):
        return re.match(r"S?DFF|SDF|DFH|ICG", cell) is not None

    @staticmethod
    def is_macro(cell):
        return "ASAP7" not in cell

    def output_pins(self, name):
        cell = self.cells[name]["cell"]
        return [p for p, d in self.directions[cell].items() if d == "OUTPUT" and p in self.cells[name]["pins"]]

    def input_pins(self, name):
        cell = self.cells[name]["cell"]
        return sorted(p for p, d in self.directions[cell].items() if d == "INPUT" and p in self.cells[name]["pins"])

    def leaf(self, net):
        """A cone's start: a register or macro output, an input port, or a net without a driver. An
        output port that the design reads again (as a register's hold path) stands for its driver."""
        if self.ports.get(net) == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if name in self.macros:
            return ("macro", name, pin)
        if self.is_register(self.cells[name]["cell"]):
            return ("register", register_name(name), pin)
        if net in self.ports:
            return ("output", net)
        return None

    def values(self, functions, patterns):
        """Each net's value on random patterns of the leaves, which are drawn from the leaf's name
        so that both netlists see the same patterns."""
        memo = {}
        mask = (1 << patterns) - 1

        def value(net):
            if net in memo:
                return memo[net]
            leaf = self.leaf(net)
            if leaf is not None and leaf[0] != "output":
                memo[net] = random.Random(repr(leaf)).getrandbits(patterns)
                return memo[net]
            name, pin = self.driver[net]
            cell = self.cells[name]
            function = functions.get((function_of(cell["cell"]), pin))
            if function is None:
                sys.exit(f"eco: no function for {cell['cell']} pin {pin}")
            inputs = {p: value(cell["pins"][p]) for p in self.input_pins(name)}
            memo[net] = eval(function, {"__builtins__": {}}, {**inputs, "ONES": mask}) & mask
            return memo[net]

        return value

    def endpoints(self):
        """Each endpoint by a name that both netlists share, with the net that feeds it."""
        points = {}
        for name, cell in self.cells.items():
            if self.is_register(cell["cell"]):
                for pin in self.input_pins(name):
                    points[f"{register_name(name)}/{pin}"] = cell["pins"][pin]
            elif name in self.macros:
                for pin in self.input_pins(name):
                    points[f"{name}/{pin}"] = cell["pins"][pin]
        for port, direction in self.ports.items():
            if direction == "output":
                points[port] = port
        return points

    def cone(self, net, cells):
        """Adds the combinational cells that drive net to cells; returns the cone's leaves."""
        leaves = set()
        stack = [net]
        seen = set()
        first = True
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None and not (first and leaf[0] == "output"):
                leaves.add(net)
                continue
            first = False
            name, _ = self.driver[net]
            cells.add(name)
            for pin in self.input_pins(name):
                stack.append(self.cells[name]["pins"][pin])
        return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_lef_pins(arguments.lef)
    base = Netlist(arguments.base, directions)
    patched = Netlist(arguments.patched, directions)

    # register match, by name without the type suffix
    removed = sorted(set(base.registers) - set(patched.registers))
    added = sorted(set(patched.registers) - set(base.registers))
    lines = [f"registers: base {len(base.registers)}, patched {len(patched.registers)}, "
             f"{len(added)} new, {len(removed)} without a twin"]
    lines += [f"new register {name} ({patched.cells[patched.registers[name]]['cell']})" for name in added]
    lines += [f"no twin for register {name}" for name in removed]

    # endpoints whose cone differs
    base_points = base.endpoints()
    patched_points = patched.endpoints()
    functions = read_liberty_functions(arguments.liberty)
    base_value = base.values(functions, arguments.patterns)
    patched_value = patched.values(functions, arguments.patterns)
    # Random patterns miss a difference that needs a rare leaf value (a counter at all ones), so a cone
    # that reads a new register counts as changed as well. Sign-off equivalence proves the result.
    new_leaves = {repr(("register", name, pin)) for name in added
                  for pin in patched.output_pins(patched.registers[name])}
    changed = []
    for point, net in sorted(patched_points.items()):
        if point not in base_points or base_value(base_points[point]) != patched_value(net):
            changed.append(point)
            continue
        leaves = patched.cone(net, set())
        if any(repr(patched.leaf(leaf)) in new_leaves for leaf in leaves):
            changed.append(point)
    missing = sorted(set(base_points) - set(patched_points))
    lines.append(f"endpoints: {len(patched_points)}, {len(changed)} with a changed cone, {len(missing)} gone")
    lines += [f"changed cone {point}" for point in changed]
    lines += [f"gone endpoint {point}" for point in missing]

    if removed:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
        print("\n".join(lines[:1] + [line for line in lines if line.startswith("no twin")]), file=sys.stderr)
        sys.exit("eco: a register of the base netlist has no twin in the patched one; the patch must keep every register")

    # a register keeps the name that it has in the routed row, which is the base netlist's
    def routed_name(register):
        return unescape(base.registers[register] if register in base.registers else patched.registers[register])

    # A new register takes the clock net of its twin, the register of the same vector nearest in index
    # on the same clock, so that it joins the built tree; clock pins get no cone from synthesis.
    def clock_leaf(netlist, name):
        net = netlist.cells[name]["pins"]["CLK"]
        while netlist.leaf(net) is None:
            driver, _ = netlist.driver[net]
            inputs = netlist.input_pins(driver)
            if len(inputs) != 1:
                sys.exit(f"eco: the clock of {name} passes {netlist.cells[driver]['cell']}")
            net = netlist.cells[driver]["pins"][inputs[0]]
        return repr(netlist.leaf(net))

    def index_of(name):
        match = re.search(r"\[(\d+)\]$", name)
        return (name[:match.start()], int(match.group(1))) if match else (name, 0)

    registers = []
    for name in added:
        instance = patched.registers[name]
        vector, index = index_of(name)
        clock = clock_leaf(patched, instance)
        twins = sorted((abs(index_of(other)[1] - index), other) for other in base.registers
                       if index_of(other)[0] == vector and clock_leaf(patched, patched.registers[other]) == clock)
        if not twins:
            sys.exit(f"eco: new register {name} has no register of its vector on its clock")
        registers.append({"name": unescape(instance), "twin": routed_name(twins[0][1]),
                          "cell": patched.cells[instance]["cell"],
                          "pins": {pin: unescape(net) for pin, net in patched.cells[instance]["pins"].items()
                                   if pin != "CLK"}})
        lines.append(f"clock of {name} from the net of {twins[0][1]}")

    # cells of the changed cones, their nets, the leaves they start from, and the endpoints they feed
    cells = set()
    leaves = set()
    targets = []
    anchors = defaultdict(set)
    for point in changed:
        owner, _, pin = point.rpartition("/")
        if pin == "CLK" and owner in added:
            continue
        net = patched_points[point]
        cone = set()
        leaves |= patched.cone(net, cone)
        cells |= cone
        target = {"net": unescape(net)}
        if point in patched.ports:
            target["port"] = point
            anchor = None
        elif owner in patched.registers:
            target.update(register=routed_name(owner), pin=pin)
            anchor = routed_name(owner)
        else:
            target.update(instance=unescape(owner), pin=pin)
            anchor = unescape(owner)
        targets.append(target)
        for cell in cone:
            if anchor:
                anchors[cell].add(anchor)

    def leaf_entry(net):
        kind, *rest = patched.leaf(net)
        if kind == "register":
            return {"kind": kind, "instance": routed_name(rest[0]), "pin": rest[1], "new": rest[0] in added}
        if kind == "macro":
            return {"kind": kind, "instance": unescape(rest[0]), "pin": rest[1]}
        return {"kind": kind, "name": unescape(rest[0])}

    patch = {
        "registers": registers,
        "endpoints": targets,
        "cells": [{"name": unescape(name), "cell": patched.cells[name]["cell"],
                   "pins": {pin: unescape(net) for pin, net in patched.cells[name]["pins"].items()},
                   "anchors": sorted(anchors[name])}
                  for name in sorted(cells)],
        "leaves": {unescape(net): leaf_entry(net) for net in sorted(leaves)},
    }
    lines.append(f"cells of the changed cones: {len(cells)}, leaves: {len(leaves)}")

    # the base cells that only the changed cones use, which the layout script can sweep
    kept = set()
    for point, net in base_points.items():
        if point not in changed:
            base.cone(net, kept)
    swept = set()
    for point in changed:
        if point in base_points:
            base.cone(base_points[point], swept)
    lines.append(f"base cells only in the changed cones: {len(swept - kept)}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(arguments.out, "w") as out:
        out.write("# written by flow/eco_cones.py\n")
        out.write(f"set patch {tcl(patch)}\n")
    print(f"eco: {len(added)} new registers, {len(changed)} changed cones, {len(cells)} cells, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
