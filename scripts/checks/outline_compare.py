#!/usr/bin/env python3
"""Compare the outline, signal pins and supply pins of two LEF abstracts of the block."""

import argparse
import re
import sys


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(words[1:5])))
    if size is None or not pins:
        sys.exit(f"FAIL {path}: no SIZE or no PIN")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()
    size_ref, pins_ref = read_abstract(arguments.reference)
    size_new, pins_new = read_abstract(arguments.candidate)
    failures = []
    if size_ref != size_new:
        failures.append(f"size {size_new[0]} x {size_new[1]}, reference {size_ref[0]} x {size_ref[1]}")
    for name in sorted(set(pins_ref) | set(pins_new)):
        if name not in pins_new:
            failures.append(f"pin {name} missing")
        elif name not in pins_ref:
            failures.append(f"pin {name} not in the reference")
        elif pins_ref[name] != pins_new[name]:
            failures.append(f"pin {name} differs in direction, use, layer or shape")
    signal = sum(1 for entry in pins_new.values() if entry["use"] not in ("POWER", "GROUND"))
    supply = sum(len(entry["shapes"]) for entry in pins_new.values() if entry["use"] in ("POWER", "GROUND"))
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"outline: FAIL, {len(failures)} differences")
        sys.exit(1)
    print(f"outline: PASS, size {size_new[0]} x {size_new[1]} um, {signal} signal pins and {supply} supply "
          f"shapes equal in name, direction, layer and box")


if __name__ == "__main__":
    main()
