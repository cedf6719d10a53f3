#!/usr/bin/env python3
"""Sets each clock-to-output table of a written timing model to the flat arrival at the SDC's output load."""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall)\(\w+\)\s*\{')
LIST = re.compile(r'^(\s*)(index_1|values)\("([^"]*)"\);\s*$')
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}


def fail(message):
    print(f"handoff_model: {message}", file=sys.stderr)
    sys.exit(1)


def at(index, values, load):
    """Linear between the two nearest points, and beyond the ends along the last step."""
    step = max(1, min(len(index) - 1, sum(1 for point in index if point <= load)))
    low, high = index[step - 1], index[step]
    return values[step - 1] + (values[step] - values[step - 1]) * (load - low) / (high - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("arrivals")
    parser.add_argument("out")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF, as the SDC's set_load")
    args = parser.parse_args()

    arrivals = {}
    for line in open(args.arrivals):
        fields = line.split()
        if len(fields) != 5:
            fail(f"unreadable arrival line {line!r}")
        port, clock, edge, rf, value = fields
        arrivals[(port, clock, edge, rf)] = float(value)
    if not arrivals:
        fail(f"no arrival in {args.arrivals}")

    lines = open(args.raw).read().splitlines()
    pin = capacitance = kind = related = table = index = None
    used, offsets = set(), []
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin, capacitance, kind, related = match.group(1), None, None, None
            continue
        match = ATTRIBUTE.match(line)
        if match and pin:
            name, value = match.groups()
            if name == "capacitance" and kind is None:
                capacitance = float(value)
            elif name == "timing_type":
                kind = value
            elif name == "related_pin":
                related = value
            continue
        if line.strip() == "timing() {":
            kind = related = None
            continue
        match = TABLE.match(line)
        if match:
            table, index = match.group(1), None
            continue
        match = LIST.match(line)
        if match and table and kind in EDGES:
            space, name, text = match.groups()
            numbers = [float(value) for value in text.split(",")]
            if name == "index_1":
                index = numbers
                continue
            key = (pin, related, EDGES[kind], table.split("_")[1])
            if key not in arrivals or index is None or capacitance is None or len(index) != len(numbers):
                fail(f"line {number + 1}: no arrival, index or capacitance for {' '.join(key)}")
            offset = arrivals[key] - at(index, numbers, args.load + capacitance)
            offsets.append((abs(offset), offset, " ".join(key)))
            used.add(key)
            lines[number] = f'{space}values("' + ",".join(f"{value + offset:.5f}" for value in numbers) + '");'
            table = None
    unused = sorted(set(arrivals) - used)
    if unused:
        fail(f"arrivals without a model arc: {', '.join(' '.join(key) for key in unused[:8])}")

    open(args.out, "w").write("\n".join(lines) + "\n")
    largest = max(offsets)
    print(f"{len(offsets)} clock-to-output tables set to the arrival at {args.load:g} fF; "
          f"largest change {largest[1]:+.1f} ps on {largest[2]}")


if __name__ == "__main__":
    main()
