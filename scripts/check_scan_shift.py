#!/usr/bin/env python3
"""Scan shift check of a stitched netlist: traces every chain through the netlist, then holds the
simulator's shift log to it. Exits 1 on any miss and on anything it cannot read."""

import argparse
import re
import sys

CHAIN_LIMIT = 400
MIN_COMPARED = 100

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("id", "\\" + escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


def bits_of(module, name, select):
    if select is None:
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]
    if len(select) == 1:
        return [f"{name}[{select[0]}]"]
    msb, lsb = select
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise ValueError(f"expected {value!r}, found {item[1]!r} at token {self.at}")
        self.at += 1
        return item

    def select(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        first = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            second = int(self.take()[1])
            self.take("]")
            return (first, second)
        self.take("]")
        return (first,)

    def expression(self, module):
        item = self.peek()
        if item[1] == "{":
            self.take("{")
            result = []
            while True:
                result += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return result
        if item[0] == "num":
            self.take()
            return ["const"]
        if item[0] == "id":
            self.take()
            return bits_of(module, item[1], self.select())
        if item[1] == ")":
            return []
        raise ValueError(f"unparsed expression at {item[1]!r}")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] != "module":
                continue
            module = Module(self.take()[1])
            self.take("(")
            while self.peek()[1] != ")":
                item = self.take()
                if item[0] == "id":
                    module.ports.append(item[1])
            self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        keyword = self.take()[1]
        if keyword in ("input", "output", "inout", "wire"):
            if self.peek()[1] == "[":
                msb, lsb = self.select()
                names = []
                while self.peek()[1] != ";":
                    item = self.take()
                    if item[0] == "id":
                        names.append(item[1])
                for name in names:
                    module.ranges[name] = (msb, lsb)
                    if keyword != "wire":
                        module.direction[name] = keyword
            else:
                while self.peek()[1] != ";":
                    item = self.take()
                    if item[0] == "id" and keyword != "wire":
                        module.direction[item[1]] = keyword
            self.take(";")
            return
        if keyword == "assign":
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            self.take(";")
            for left, right in zip(target, source):
                module.drivers[left] = ("assign", right)
            return
        cell = keyword
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def read_output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    return outputs


def port_bits(module, port):
    return bits_of(module, port, None)


def index_drivers(modules, outputs):
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            if cell in modules:
                sub = modules[cell]
                for pin, bits in pins.items():
                    if sub.direction.get(pin) != "output":
                        continue
                    for bit, inner in zip(bits, port_bits(sub, pin)):
                        module.drivers[bit] = ("sub", name, inner)
            else:
                if cell not in outputs:
                    raise ValueError(f"{module.name}: no view of cell {cell}")
                for pin, bits in pins.items():
                    if pin in outputs[cell] and bits:
                        module.drivers[bits[0]] = ("cell", name, pin)


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def count_flops(modules, name):
    total = 0
    for cell, _ in modules[name].instances.values():
        if cell in modules:
            total += count_flops(modules, cell)
        elif is_flop(cell):
            total += 1
    return total


def trace(modules, top, out_bit, in_bit, visited):
    """Walks back from a chain output to its input; returns (flops, inversions, fault)."""
    stack = []
    module = modules[top]
    bit = out_bit
    flops = inversions = 0
    path = ""
    for _ in range(100000):
        if not stack and bit == in_bit:
            return flops, inversions, None
        base = bit.split("[")[0]
        if module.direction.get(base) == "input":
            if not stack:
                return flops, inversions, f"reaches input {bit} instead of {in_bit}"
            parent, instance, path = stack.pop()
            pin = base
            cell, pins = parent.instances[instance]
            bit = pins[pin][port_bits(module, pin).index(bit)]
            module = parent
            continue
        driver = module.drivers.get(bit)
        if driver is None:
            return flops, inversions, f"{path}{bit} has no driver"
        if driver[0] == "assign":
            bit = driver[1]
            continue
        if driver[0] == "sub":
            _, instance, inner = driver
            cell, _ = module.instances[instance]
            stack.append((module, instance, path))
            path = f"{path}{instance}/"
            module = modules[cell]
            bit = inner
            continue
        _, instance, pin = driver
        cell, pins = module.instances[instance]
        if is_flop(cell):
            if f"{path}{instance}" in visited:
                return flops, inversions, f"{path}{instance} is on two chains"
            visited.add(f"{path}{instance}")
            flops += 1
            if pin == "QN":
                inversions += 1
            bit = pins["SI"][0] if pins.get("SI") else None
            if bit is None:
                return flops, inversions, f"{path}{instance} ({cell}) has no scan input"
        elif cell.startswith(("BUF", "HB")):
            bit = pins["A"][0]
        elif cell.startswith("INV"):
            inversions += 1
            bit = pins["A"][0]
        else:
            return flops, inversions, f"{path}{instance} ({cell}) drives the chain"
    return flops, inversions, "no end after 100000 steps"


def read_log(path, chains):
    rows = []
    done = False
    with open(path) as log:
        for line in log:
            if line.startswith("SCAN DONE"):
                done = True
            if not line.startswith("S "):
                continue
            words = line.split()
            if len(words) != 4 or len(words[2]) != chains or len(words[3]) != chains:
                raise ValueError(f"unparsed line: {line.strip()}")
            rows.append((words[2][::-1], words[3][::-1]))
    if not done:
        raise ValueError("the simulation did not finish its shift")
    return rows


def shift_errors(rows, chain, delay, invert):
    errors = 0
    for cycle in range(delay, len(rows)):
        expected = rows[cycle - delay][0][chain]
        if invert:
            expected = "1" if expected == "0" else "0"
        if rows[cycle][1][chain] != expected:
            errors += 1
    return errors


def seen_delay(rows, chain):
    for delay in range(1, len(rows) - MIN_COMPARED):
        for invert in (0, 1):
            if shift_errors(rows, chain, delay, invert) == 0:
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    options = parser.parse_args()
    top = options.top

    try:
        outputs = read_output_pins(options.lef)
        modules = {}
        for path in options.netlist:
            with open(path) as netlist:
                modules.update(Parser(netlist.read()).modules())
        if top not in modules:
            raise ValueError(f"no module {top} in the netlists")
        index_drivers(modules, outputs)
        if options.status != 0:
            raise ValueError(f"the simulation exited with {options.status}")
        rows = read_log(options.log, options.chains)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL scan_shift: {top}: {error}")
        return 1

    failed = 0
    visited = set()
    lengths = {}
    shifted = 0
    inverting = 0
    for chain in range(options.chains):
        flops, inversions, fault = trace(modules, top, f"scan_out[{chain}]", f"scan_in[{chain}]", visited)
        if fault:
            print(f"FAIL scan_chain: {top} chain {chain}: broken after {flops} flops, {fault}")
            failed += 1
            continue
        lengths[chain] = flops
        invert = inversions % 2
        if flops + MIN_COMPARED > len(rows):
            print(f"FAIL scan_shift: {top} chain {chain}: {flops} flops, longer than the {len(rows)} cycles simulated")
            failed += 1
            continue
        errors = shift_errors(rows, chain, flops, invert)
        if errors:
            seen = seen_delay(rows, chain)
            found = f"the pattern appears after {seen[0]} cycles{' inverted' if seen[1] else ''}" if seen \
                else "no shifted copy of the pattern appears"
            print(f"FAIL scan_shift: {top} chain {chain}: {flops} flops, {inversions} inversions, "
                  f"{errors} of {len(rows) - flops} bits wrong, {found}")
            failed += 1
            continue
        shifted += 1
        inverting += invert

    total = count_flops(modules, top)
    if shifted == options.chains:
        print(f"PASS scan_shift: {top}: {shifted} of {options.chains} chains shift {len(rows)} cycles of a random "
              f"pattern unaltered ({inverting} inverting)")
    elif not failed:
        print(f"FAIL scan_shift: {top}: {shifted} of {options.chains} chains shift the pattern")
        failed += 1
    if lengths:
        longest = max(lengths.values())
        line = f"{top}: chains of {min(lengths.values())} to {longest} flops, at most {CHAIN_LIMIT}"
        if longest <= CHAIN_LIMIT:
            print(f"PASS scan_length: {line}")
        else:
            over = sorted(chain for chain, length in lengths.items() if length > CHAIN_LIMIT)
            print(f"FAIL scan_length: {line}; over it: chains {', '.join(map(str, over))}")
            failed += 1
    line = f"{top}: {len(visited)} of {total} flops on the chains"
    if len(visited) == total:
        print(f"PASS scan_coverage: {line}")
    else:
        print(f"FAIL scan_coverage: {line}")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
