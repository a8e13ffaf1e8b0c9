#!/usr/bin/env python3
"""Sum sign-off's per-instance power table by group, by unit and by register word."""

import argparse
import collections
import csv
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path} lacks the column(s) {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            instance, cell, *values = (fields[i] for i in index)
            try:
                values = [float(value) for value in values]
            except ValueError:
                fail(f"{path} line {number} holds a value that is not a number")
            rows.append((instance, cell, *values))
    if not rows:
        fail(f"{path} has no instance")
    return rows


def read_netlist(path):
    """Cell, pins and nets of each instance of a flat netlist."""
    cells = {}
    text = open(path).read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement.replace("\n", " ").strip())
        if not match:
            continue
        cell, name, body = match.groups()
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def clock_sources(cells):
    """For each flop, the clock gate that its clock passes (or None) and the number of buffers on the way."""
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin in ("X", "Y", "GCLK", "Q"):
            if pin in pins:
                driver[pins[pin]] = name
    source = {}
    for name, (cell, pins) in cells.items():
        if not cell.startswith("sg13g2_sdf") and not cell.startswith("sg13g2_dfr"):
            continue
        net = pins.get("CLK")
        gate = None
        depth = 0
        while net in driver:
            upstream = driver[net]
            upstream_cell, upstream_pins = cells[upstream]
            if upstream_cell.startswith("sg13g2_slgcp") or upstream_cell.startswith("sg13g2_lgcp"):
                gate = upstream
                break
            if upstream_cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_clkbuf", "sg13g2_clkinv")):
                depth += 1
                net = upstream_pins.get("A")
                continue
            break
        source[name] = (gate, depth)
    return source


def unit_of(instance):
    parts = instance.split(".")
    if parts[0] in ("u_port_a", "u_port_b") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0] if len(parts) > 1 else "top"


def word_of(instance):
    base = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[\d+\]$", "", base)


def group_of(cell, gated):
    if cell.startswith(("sg13g2_sdf", "sg13g2_dfr")):
        return "registers, gated" if gated else "registers, every cycle"
    if cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock gates"
    if cell.startswith("RM_"):
        return "SRAMs"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")):
        return "fill, antenna and tie cells"
    return None


def read_activity(path):
    """Toggles per second of each flop's Q pin."""
    toggles = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.Q\)" \{(\S+) \S+\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                toggles[match.group(1).replace("\\", "")] = float(match.group(2))
    if not toggles:
        fail(f"{path} gives no register output activity")
    return toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the flat netlist of the same layout")
    parser.add_argument("--words", type=int, default=40, help="register words to list, by power")
    parser.add_argument("--activity", help="the workload's activity file of the same run, for the words' toggle rates")
    parser.add_argument("--clock-hz", type=float, default=117.5e6, help="clock of the words' toggle rates")
    args = parser.parse_args()

    rows = read_table(args.table)
    cells = read_netlist(args.netlist)
    sources = clock_sources(cells)

    # Clock buffers are the buffers and inverters that the tree builder named after their nets.
    groups = collections.defaultdict(lambda: [0.0, 0])
    units = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0]))
    words = collections.defaultdict(lambda: [0.0, 0, None, "", 0.0])
    toggles = read_activity(args.activity) if args.activity else {}
    buffer_sizes = collections.Counter()
    unknown = 0
    for instance, cell, internal, switching, leakage, total in rows:
        key = instance.lstrip("\\")
        gate, depth = sources.get(key, (None, 0))
        group = group_of(cell, gate is not None)
        if group is None:
            pins = cells.get(key, (cell, {}))[1]
            output = pins.get("X") or pins.get("Y") or ""
            if output.startswith("clknet_") or key.startswith("clkbuf_") or key.startswith("clkload"):
                group = "clock buffers"
                buffer_sizes[cell] += 1
            else:
                group = "logic"
        if key not in cells and not cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            unknown += 1
        groups[group][0] += total
        groups[group][1] += 1
        units[unit_of(key)][group][0] += total
        units[unit_of(key)][group][1] += 1
        if group.startswith("registers"):
            word = words[word_of(key)]
            word[0] += total
            word[1] += 1
            word[2] = gate is not None
            word[3] = "enable" if "$_DFFE_" in key or "$_SDFFCE" in key else "plain"
            word[4] += toggles.get(key, 0.0)
    if unknown > len(rows) // 100:
        fail(f"{unknown} instances of the table are not in the netlist")

    grand = sum(value for value, _ in groups.values())
    print(f"Total {grand * 1e3:.2f} mW over {len(rows)} instances")
    print()
    print(f"{'group':32} {'mW':>8} {'count':>8}")
    for group, (value, count) in sorted(groups.items(), key=lambda item: -item[1][0]):
        print(f"{group:32} {value * 1e3:8.2f} {count:8d}")
    print()
    print("clock buffers by cell: " + ", ".join(f"{cell} {count}" for cell, count in sorted(buffer_sizes.items())))
    print()
    order = ["registers, every cycle", "registers, gated", "clock gates", "clock buffers", "logic", "SRAMs"]
    print(f"{'unit':28} {'total':>7} " + " ".join(f"{name[:14]:>14}" for name in order))
    for unit, values in sorted(units.items(), key=lambda item: -sum(v[0] for v in item[1].values())):
        total = sum(v[0] for v in values.values())
        cells_text = " ".join(f"{values[name][0] * 1e3:7.2f}/{values[name][1]:6d}" for name in order)
        print(f"{unit:28} {total * 1e3:7.2f} {cells_text}")
    print()
    print(f"{'register word':64} {'mW':>7} {'bits':>5} gated kind    toggles")
    for word, (value, count, gated, kind, rate) in sorted(words.items(), key=lambda item: -item[1][0])[: args.words]:
        share = f"{rate / count / args.clock_hz:7.4f}" if args.activity else "      -"
        print(f"{word:64} {value * 1e3:7.3f} {count:5d} {'yes' if gated else 'no ':5} {kind:7} {share}")


if __name__ == "__main__":
    main()
