#!/usr/bin/env python3
"""Raise the setup and hold constraints of the timing model's host stream and AXI4-Lite inputs to the safe side."""

import argparse
import re
import sys

INPUTS = re.compile(r"^(s_axis_tx_|m_axis_rx_|s_axil_)")


def driver_table(path, cell, table):
    """First row (smallest input slew) of a cell's delay table: (loads, delays)."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"cell \(\"?{cell}\"?\) \{{", text)
    if not start:
        sys.exit(f"FAIL {path} has no cell {cell}")
    found = re.search(rf"{table} \(\w+\) \{{\s*index_1 \(\"[^\"]*\"\);\s*index_2 \(\"([^\"]*)\"\);\s*values \( \\?\s*\"([^\"]*)\"",
                      text[start.end():])
    if not found:
        sys.exit(f"FAIL no {table} table in {cell} of {path}")
    loads = [float(word) for word in found.group(1).split(",")]
    delays = [float(word) for word in found.group(2).split(",")]
    return loads, delays


def delay_at(table, load):
    """Linear in load, extrapolated below the first index so that a load of 0 is covered."""
    loads, delays = table
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            low, high = loads[index - 1], loads[index]
            return delays[index - 1] + (delays[index] - delays[index - 1]) * (load - low) / (high - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty model, edited in place")
    parser.add_argument("--driver-lib", required=True, help="cell library of the model's corner")
    parser.add_argument("--driver", default="sg13g2_buf_4")
    parser.add_argument("--table-margin-ps", type=float, default=2.0)
    # The port budgets count from a reference register that the block's constraints pick from the clock arrivals
    # of the session that reads them. Sign-off's own extraction picked registers up to 28 ps (slow) and 21 ps
    # (fast) earlier than our flat session on layout run 20, so the input checks carry that spread as well.
    parser.add_argument("--reference-margin-ps", type=float, default=70.0)
    arguments = parser.parse_args()

    rise = driver_table(arguments.driver_lib, arguments.driver, "cell_rise")
    fall = driver_table(arguments.driver_lib, arguments.driver, "cell_fall")
    table_margin = (arguments.table_margin_ps + arguments.reference_margin_ps) / 1000

    with open(arguments.model) as handle:
        lines = handle.read().split("\n")

    pin = None
    capacitance = 0.0
    timing_type = None
    margin = None
    in_values = False
    edited = {}
    for index, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\) \{', stripped)
        if match:
            pin = match.group(1) if INPUTS.match(match.group(1)) else None
            capacitance = 0.0
            continue
        if pin is None:
            continue
        match = re.match(r"(?:rise_|fall_)?capacitance(?:_range)? :? ?\(?([\d.]+)(?:, ([\d.]+)\))?;", stripped)
        if match:
            capacitance = max([capacitance] + [float(word) for word in match.groups() if word])
            continue
        match = re.match(r"timing_type : (\w+);", stripped)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r"(rise|fall)_constraint\(", stripped)
        if match and timing_type and timing_type.split("_")[0] in ("setup", "hold"):
            margin = table_margin
            # The chip times its driver into the pin as one lumped capacitance, which overstates the delay into a
            # long port net, so a hold check would read late data. Hold takes the driver's whole delay for that
            # capacitance above its delay into no load, which bounds the overstatement.
            if timing_type.startswith("hold"):
                table = rise if match.group(1) == "rise" else fall
                margin += delay_at(table, capacitance) - delay_at(table, 0.0)
            continue
        if margin is not None and (stripped.startswith("values(") or in_values):
            in_values = not stripped.endswith(");")
            lines[index] = re.sub(r"(-?\d+\.\d+)", lambda number: f"{float(number.group(1)) + margin:.5f}", line)
            edited.setdefault((pin, timing_type.split("_")[0]), margin)
            if not in_values:
                margin = None

    if not edited:
        sys.exit(f"FAIL no host stream or AXI4-Lite constraint found in {arguments.model}")
    with open(arguments.model, "w") as handle:
        handle.write("\n".join(lines))
    setup = [value for (name, kind), value in edited.items() if kind == "setup"]
    hold = [value for (name, kind), value in edited.items() if kind == "hold"]
    print(f"{arguments.model}: {len(setup)} setup and {len(hold)} hold constraints raised, setup by "
          f"{min(setup) * 1000:.1f} to {max(setup) * 1000:.1f} ps, hold by {min(hold) * 1000:.1f} to "
          f"{max(hold) * 1000:.1f} ps")


if __name__ == "__main__":
    main()
