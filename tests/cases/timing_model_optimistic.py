#!/usr/bin/env python3
"""A copy of a timing model with scan_in[13]'s hold 1 ps short and the clock's longest tree path 2% short."""

import re
import sys

source, out = sys.argv[1:3]
lines = open(source).read().splitlines()
pin = kind = None
hold_edits = tree_edits = 0
for number, line in enumerate(lines):
    match = re.match(r'^\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.match(r'^\s*timing_type\s*:\s*(\w+)', line)
    if match:
        kind = match.group(1)
    match = re.match(r'^(\s*values\(")([^"]*)("\);)$', line)
    if not match:
        continue
    values = [float(value) for value in match.group(2).split(",")]
    if pin == "scan_in[13]" and kind == "hold_rising":
        values = [value - 1.0 for value in values]
        hold_edits += 1
    elif pin == "clk" and kind == "max_clock_tree_path":
        values = [value * 0.98 for value in values]
        tree_edits += 1
    else:
        continue
    lines[number] = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
if not hold_edits or not tree_edits:
    sys.exit(f"{source}: no hold arc of scan_in[13] or no clock tree path of clk found")
open(out, "w").write("\n".join(lines) + "\n")
