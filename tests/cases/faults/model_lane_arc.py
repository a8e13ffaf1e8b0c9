#!/usr/bin/env python3
"""deliberate test bug: the timing model's txd_a[2] arcs from the clk_tx rise are 20 ps slower than the layout's."""

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    lines = handle.read().split("\n")

start = next(index for index, line in enumerate(lines) if line.strip() == 'pin("txd_a[2]") {')
depth = 0
timing_type = None
in_values = False
in_delay_table = False
edited = 0
for index in range(start, len(lines)):
    line = lines[index]
    stripped = line.strip()
    if stripped.startswith("timing()"):
        timing_type = None
    match = re.match(r"timing_type : (\w+);", stripped)
    if match:
        timing_type = match.group(1)
    if re.match(r"cell_(rise|fall)\(", stripped):
        in_delay_table = True
    if in_delay_table and timing_type == "rising_edge" and (stripped.startswith("values(") or in_values):
        in_values = not stripped.endswith(");")
        lines[index] = re.sub(r"(-?\d+\.\d+)", lambda number: f"{float(number.group(1)) + 0.02:.5f}", line)
        edited += 1
        if not in_values:
            in_delay_table = False
    depth += line.count("{") - line.count("}")
    if depth == 0 and index > start:
        break

if not edited:
    sys.exit("no arc of txd_a[2] found")
with open(path, "w") as handle:
    handle.write("\n".join(lines))
print(f"{path}: {edited} value lines of txd_a[2] moved by 20 ps")
