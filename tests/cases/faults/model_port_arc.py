#!/usr/bin/env python3
"""deliberate test bug: the timing model's setup check of m_axis_rx_tready is 80 ps looser than the layout's, more than the 72 ps of margin that the views add to it."""

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    lines = handle.read().split("\n")

start = next(index for index, line in enumerate(lines) if line.strip() == 'pin("m_axis_rx_tready") {')
depth = 0
timing_type = None
in_values = False
in_constraint = False
edited = 0
for index in range(start, len(lines)):
    line = lines[index]
    stripped = line.strip()
    match = re.match(r"timing_type : (\w+);", stripped)
    if match:
        timing_type = match.group(1)
    if re.match(r"(rise|fall)_constraint\(", stripped):
        in_constraint = True
    if in_constraint and timing_type == "setup_rising" and (stripped.startswith("values(") or in_values):
        in_values = not stripped.endswith(");")
        lines[index] = re.sub(r"(-?\d+\.\d+)", lambda number: f"{float(number.group(1)) - 0.080:.5f}", line)
        edited += 1
        if not in_values:
            in_constraint = False
    depth += line.count("{") - line.count("}")
    if depth == 0 and index > start:
        break

if not edited:
    sys.exit("no setup check of m_axis_rx_tready found")
with open(path, "w") as handle:
    handle.write("\n".join(lines))
print(f"{path}: {edited} value lines of the m_axis_rx_tready setup check moved by -80 ps")
