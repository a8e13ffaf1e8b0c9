#!/usr/bin/env python3
"""deliberate test bug: the scan description drops the capture record of rst_rxb_n, so a test generator would be
free to pulse that reset in capture."""

import sys

RECORD = "pin capture rst_rxb_n 1"


def main(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if RECORD not in lines:
        sys.exit(f"{path} has no record '{RECORD}'")
    lines.remove(RECORD)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
