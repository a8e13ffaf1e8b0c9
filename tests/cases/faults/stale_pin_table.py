#!/usr/bin/env python3
"""deliberate test bug: the committed pin table keeps clk_core at a stale position, 7 um west of its pin."""
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
row = re.compile(r"^(   clk_core\s+input\s+\S+\s+)(\d+\.\d+)", re.M)
match = row.search(text)
if not match:
    sys.exit(f"no clk_core row in {path}")
moved = f"{float(match.group(2)) - 7.0:.3f}".ljust(len(match.group(2)))
text = text[:match.start(2)] + moved + text[match.end(2):]
with open(path, "w") as handle:
    handle.write(text)
