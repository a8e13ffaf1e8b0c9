#!/usr/bin/env python3
"""deliberate test bug: the switching power column is dropped from a per-instance
power table, as from a power run whose script left it out."""

import sys

path = sys.argv[1]
with open(path) as handle:
    rows = [line.rstrip("\n").split("\t") for line in handle]
if "switching_w" not in rows[0]:
    sys.exit("no switching_w column found")
column = rows[0].index("switching_w")
with open(path, "w") as handle:
    for row in rows:
        del row[column]
        handle.write("\t".join(row) + "\n")
print(f"dropped column {column} of {path}")
