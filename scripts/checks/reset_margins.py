#!/usr/bin/env python3
"""Recovery, removal and capture-bound margins of the reset trees, from scripts/reports/reset_tree.tcl reports."""

import argparse
import sys

DOMAINS = {"u_core_reset_sync", "u_bus_reset_sync", "u_tx_reset_sync", "u_rxa_reset_sync", "u_rxb_reset_sync"}


class CheckError(Exception):
    pass


def read_report(path):
    header = {}
    slacks = {}
    trees = {}
    ended = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("corner", "mode", "database", "spef") and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] == "slack" and len(words) == 7:
                domain, kind = words[1], words[2]
                slacks[(domain, kind)] = (words[3], words[4], words[5], words[6])
            elif words[0] == "tree" and len(words) >= 11:
                trees[words[1]] = (int(words[7]), None if words[9] == "none" else float(words[9]), float(words[10]))
            elif words[0] == "end" and len(words) == 1:
                ended = True
            elif words[0] in ("level", "masters", "parasitics", "unannotated"):
                pass
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended:
        raise CheckError(f"{path} has no end mark")
    for key in ("corner", "mode"):
        if key not in header:
            raise CheckError(f"{path} names no {key}")
    missing = DOMAINS - set(trees)
    if missing:
        raise CheckError(f"{path} lacks the trees of {', '.join(sorted(missing))}")
    return header, slacks, trees


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margin", type=float, required=True, help="least slack in ns")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    failures = 0
    try:
        for path in arguments.reports:
            header, slacks, trees = read_report(path)
            mode, corner = header["mode"], header["corner"]
            # Removal is not checked in capture, where the resets are held still around the pulse.
            checks = [("recovery", 0), ("removal", 2)] if mode == "func" else [("bound", 0)]
            for domain in sorted(DOMAINS):
                if (domain, "async") not in slacks:
                    raise CheckError(f"{path} has no slack line for the reset pins of {domain}")
                figures = slacks[(domain, "async")]
                depth, early, late = trees[domain]
                for name, index in checks:
                    value, pin = figures[index], figures[index + 1]
                    if value == "none":
                        raise CheckError(f"{path}: {domain} has no timed {name} check")
                    verdict = "pass" if float(value) >= arguments.margin else "FAIL"
                    failures += verdict == "FAIL"
                    spread = f"{late:.3f} ns" if early is None else f"{early:.3f} to {late:.3f} ns"
                    print(f"{verdict} {mode} {corner} {domain} {name} {float(value):+.3f} ns at {pin} "
                          f"(depth {depth}, insertion {spread})")
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"reset margins: {'PASS' if failures == 0 else 'FAIL'} (at least {arguments.margin:+.3f} ns)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
