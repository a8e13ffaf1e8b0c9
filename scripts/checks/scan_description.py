#!/usr/bin/env python3
"""The scan description against the flush run, and its held mode pins: chains, ports, lengths, latches, order, shift."""

import argparse
import math
import sys

from scan_flush import CHAINS, PATTERN_CYCLES, CheckError, read_chains, read_log, read_plan

FORMAT = 1
RESET_PORTS = ("rst_core_n", "rst_bus_n", "rst_tx_n", "rst_rxa_n", "rst_rxb_n")

# Mode pins that test generation must hold
# The resets stay high in capture too, because no check times a reset edge against the capture pulse.
HELD_PINS = {
    "shift": {"test_mode": "1", "scan_en": "1", **{port: "1" for port in RESET_PORTS}},
    "capture": {"test_mode": "1", "scan_en": "0", **{port: "1" for port in RESET_PORTS}},
}


def read_description(path):
    """Records of the description, checked for a complete and consistent layout."""
    settings = {}
    chains = {}
    pins = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            where = f"{path} line {line_number}"
            try:
                kind = words[0]
                if kind in ("format", "chains") and len(words) == 2:
                    settings[kind] = int(words[1])
                elif kind in ("scan_input", "scan_strobe") and len(words) == 2:
                    settings[kind] = float(words[1])
                elif kind == "clock" and len(words) == 3 and words[1] == "scan_clk":
                    settings["period"] = float(words[2])
                elif kind == "pin" and len(words) == 4:
                    if (words[1], words[2]) in pins:
                        raise CheckError(f"{where}: pin {words[2]} twice in {words[1]}")
                    pins[(words[1], words[2])] = words[3]
                elif kind in ("design", "unchained"):
                    continue
                elif kind == "chain" and len(words) == 7:
                    chain = int(words[1])
                    if chain in chains:
                        raise CheckError(f"{where}: chain {chain} twice")
                    chains[chain] = {"scan_in": words[2], "scan_out": words[3], "length": int(words[4]),
                                     "latches": int(words[5]), "inverted": words[6] == "1",
                                     "segments": [], "latch_positions": [], "flops": []}
                elif kind == "segment" and len(words) == 7:
                    chains[int(words[1])]["segments"].append((int(words[2]), int(words[3]), words[6]))
                elif kind == "latch" and len(words) == 4:
                    chains[int(words[1])]["latch_positions"].append(int(words[2]))
                elif kind == "flop" and len(words) == 4:
                    flops = chains[int(words[1])]["flops"]
                    if int(words[2]) != len(flops):
                        raise CheckError(f"{where}: flop at position {words[2]}, expected {len(flops)}")
                    flops.append(words[3])
                else:
                    raise CheckError(f"{where}: unparsed line '{line.strip()[:60]}'")
            except (ValueError, KeyError, IndexError):
                raise CheckError(f"{where}: unparsed line '{line.strip()[:60]}'")

    for key in ("format", "chains", "period", "scan_input", "scan_strobe"):
        if key not in settings:
            raise CheckError(f"{path} has no {key} record")
    if settings["format"] != FORMAT:
        raise CheckError(f"{path} is in format {settings['format']}, not {FORMAT}")
    if sorted(chains) != list(range(settings["chains"])):
        raise CheckError(f"{path} describes chains {sorted(chains)}, not 0 to {settings['chains'] - 1}")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            raise CheckError(f"{path}: chain {chain} lists {len(entry['flops'])} flops for a length of "
                             f"{entry['length']}")
        if len(entry["latch_positions"]) != entry["latches"]:
            raise CheckError(f"{path}: chain {chain} lists {len(entry['latch_positions'])} lockup latches for a "
                             f"count of {entry['latches']}")
        covered = 0
        for first, last, edge in entry["segments"]:
            if first != covered or last < first or edge not in ("rise", "fall"):
                raise CheckError(f"{path}: chain {chain} segment {first} to {last} does not follow on")
            covered = last + 1
        if covered != entry["length"]:
            raise CheckError(f"{path}: the segments of chain {chain} cover {covered} of {entry['length']} flops")
    return settings, chains, pins


def next_edge(time, offset, period):
    return offset + period * (math.floor((time - offset) / period) + 1)


def expected_shift(settings, entry):
    """Shift latency of a chain in cycles, from the scan_clk edge of each flop and where the lockup latches stand.

    A flop takes the bit at its first active edge after it arrives, and a lockup latch passes it while the clock of
    the flop ahead of it is low. A small step after each edge stands for the clock-to-output delay.
    """
    period = settings["period"]
    edges = []
    for first, last, edge in entry["segments"]:
        edges += [edge] * (last - first + 1)
    latches = set(entry["latch_positions"])
    time = settings["scan_input"]
    for position, edge in enumerate(edges):
        if position in latches:
            if position == 0:
                raise CheckError("a lockup latch stands ahead of the first flop")
            low_start = 0.0 if edges[position - 1] == "fall" else period / 2
            if not (low_start <= time % period < low_start + period / 2):
                time = next_edge(time, low_start, period)
            time += 1.0
        time = next_edge(time, period / 2 if edge == "fall" else 0.0, period) + 1.0
    return math.ceil((time - settings["scan_strobe"]) / period)


def measured_shift(samples, chain, inverted):
    """Cycles from the walking bit at scan_in to its arrival at scan_out in the flush run, or None."""
    walking = "0" if inverted else "1"
    inputs = "".join(sample[0][chain] for sample in samples)
    if inverted:
        inputs = inputs.translate(str.maketrans("01", "10"))
    outputs = "".join(sample[1][chain] for sample in samples)
    last_in = inputs.rfind(walking)
    last_out = outputs.rfind(walking)
    if last_in < PATTERN_CYCLES or last_out < 0:
        return None
    return last_out - last_in


def check(arguments):
    settings, chains, pins = read_description(arguments.description)
    plan = read_plan(arguments.plan)
    samples = read_log(arguments.log)
    listing = read_chains(arguments.chains)
    failures = []

    def verdict(passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            failures.append(text)

    for mode, held in HELD_PINS.items():
        wrong = [f"{port} {pins.get((mode, port), 'missing')}" for port, value in held.items()
                 if pins.get((mode, port)) != value]
        verdict(not wrong, f"{mode}: test_mode, scan_en and the five resets held as the mode needs" if not wrong else
                f"{mode}: pins not held as the mode needs ({', '.join(wrong)})")

    verdict(len(chains) == len(plan) == len(samples[0][0]) == CHAINS,
            f"{len(chains)} chains in the description, {len(plan)} in the flush plan, "
            f"{len(samples[0][0])} simulated")

    for chain in sorted(set(chains) & set(plan)):
        entry = chains[chain]
        flush = plan[chain]
        verdict(entry["scan_in"] == f"scan_in[{chain}]" and entry["scan_out"] == f"scan_out[{chain}]",
                f"chain {chain}: ports {entry['scan_in']} and {entry['scan_out']}, the flush run drives "
                f"scan_in[{chain}] and reads scan_out[{chain}]")
        verdict(entry["length"] == flush["flops"],
                f"chain {chain}: {entry['length']} flops in the description, {flush['flops']} in the flush plan")
        verdict(entry["latches"] == flush["latches"],
                f"chain {chain}: {entry['latches']} lockup latches in the description, {flush['latches']} in the "
                f"flush plan")
        verdict(entry["inverted"] == flush["inverted"],
                f"chain {chain}: inversion {int(entry['inverted'])} in the description, "
                f"{int(flush['inverted'])} in the flush plan")
        order = listing.get(chain, [])
        mismatch = next((index for index, (ours, theirs) in enumerate(zip(entry["flops"], order))
                         if ours != theirs), None)
        if mismatch is None and len(entry["flops"]) != len(order):
            mismatch = min(len(entry["flops"]), len(order))
        verdict(mismatch is None,
                f"chain {chain}: flop order equal to the listing of the flush run" if mismatch is None else
                f"chain {chain}: flop order differs from the listing of the flush run at position {mismatch}")
        expected = expected_shift(settings, entry)
        measured = measured_shift(samples, chain, entry["inverted"])
        verdict(measured == expected,
                f"chain {chain}: shift of {expected} cycles expected from the description, "
                f"{'none' if measured is None else measured} measured by the flush run")

    if failures:
        raise CheckError(f"{len(failures)} comparisons failed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--description", required=True, help="scan description view")
    parser.add_argument("--plan", required=True, help="plan of the flush run")
    parser.add_argument("--log", required=True, help="simulation log of the flush run")
    parser.add_argument("--chains", required=True, help="chain listing that the flush run was planned from")
    arguments = parser.parse_args()
    try:
        check(arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    print("PASS the scan description matches the flush run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
