#!/usr/bin/env python3
"""Add fixed pessimism to a block's timing model: earlier early clock-to-output arcs, larger hold checks."""

import argparse
import re
import sys


def shift_values(lines, amount, tables):
    """Add amount (ps) to every number of the named tables in the lines of one timing group."""
    shifted = []
    table = None
    for line in lines:
        header = re.match(r'\s*(\w+)\(\w*\)\s*\{', line)
        if header:
            table = header.group(1)
        elif table in tables and re.search(r'values\(|"', line):
            line = re.sub(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?',
                          lambda match: ('%.4f' % (float(match.group(0)) + amount)).rstrip('0').rstrip('.'), line)
        if re.match(r'\s*\}', line):
            table = None
        shifted.append(line)
    return shifted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True)
    parser.add_argument('--early-output', type=float, default=0.0, help='ps taken off each early clock-to-output arc')
    parser.add_argument('--input-hold', type=float, default=0.0, help='ps added to the hold checks of the pins below')
    parser.add_argument('--hold-pins', default='', help='regular expression of the pins whose hold checks grow')
    args = parser.parse_args()

    with open(args.lib) as source:
        lines = source.read().split('\n')
    if not any('Early times stand in the groups with an sdf_cond' in line for line in lines):
        sys.exit('model_guard: %s does not mark its early arcs by sdf_cond' % args.lib)

    edited = []
    group = None
    depth = 0
    early = 0
    holds = 0
    pin = ''
    for line in lines:
        named = re.match(r'\s*pin\("([^"]+)"\)', line)
        if named and group is None:
            pin = named.group(1)
        if group is None:
            if re.match(r'\s*timing\(\)\s*\{', line):
                group = [line]
                depth = 1
            else:
                edited.append(line)
            continue
        group.append(line)
        depth += line.count('{') - line.count('}')
        if depth > 0:
            continue
        text = '\n'.join(group)
        kind = re.search(r'timing_type\s*:\s*(\w+)', text)
        if args.early_output and kind and kind.group(1) == 'rising_edge' and 'sdf_cond' in text:
            group = shift_values(group, -args.early_output, ('cell_rise', 'cell_fall'))
            early += 1
        if args.input_hold and kind and kind.group(1) == 'hold_rising' and re.fullmatch(args.hold_pins, pin):
            group = shift_values(group, args.input_hold, ('rise_constraint', 'fall_constraint'))
            holds += 1
        edited.extend(group)
        group = None
    if group is not None:
        sys.exit('model_guard: %s ends inside a timing group' % args.lib)
    if args.early_output and not early:
        sys.exit('model_guard: %s has no early clock-to-output arc' % args.lib)
    if args.input_hold and not holds:
        sys.exit('model_guard: %s has no hold check on a pin matching %s' % (args.lib, args.hold_pins))

    with open(args.lib, 'w') as target:
        target.write('\n'.join(edited))
    print('model_guard: %s, %d early clock-to-output arcs %.1f ps earlier, %d hold checks %.1f ps larger'
          % (args.lib, early, args.early_output, holds, args.input_hold))


if __name__ == '__main__':
    main()
