#!/usr/bin/env python3
"""deliberate test bug: the first signal pin of the abstract is moved 0.5 um
along the die edge, so it no longer sits where the layout has it."""

import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(-?[\d.]+)(\s+-?[\d.]+\s+)(-?[\d.]+)(\s+-?[\d.]+\s*;.*)$")

path = sys.argv[1]
with open(path) as handle:
    lines = handle.read().splitlines(keepends=True)

use = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        use = "SIGNAL"
    elif words[:1] == ["USE"]:
        use = words[1]
    elif use == "SIGNAL" and RECT.match(line):
        start, left, middle, right, rest = RECT.match(line).groups()
        lines[number] = f"{start}{float(left) + 0.5:.3f}{middle}{float(right) + 0.5:.3f}{rest}\n"
        print(f"moved {line.strip()} to {lines[number].strip()}")
        break
else:
    sys.exit("no signal pin shape found")

with open(path, "w") as handle:
    handle.writelines(lines)
