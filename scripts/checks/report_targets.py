#!/usr/bin/env python3
"""Judge the clock, RGMII and utilization targets from the reports of timing_targets.tcl, and the scan capture
timing from those of capture_timing.tcl."""

import argparse
import sys

# Targets of the specification, in ns and percent
CORE_SKEW = 0.6
CORE_INSERTION = 2.7
BUS_BALANCE = 0.2
LANE_FLOP_SKEW = 0.150
DUTY_RANGE = (45.0, 55.0)
UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 2.0

# The lane window is +-0.3 ns of TXC, less the port clocks' setup (0.15 ns) and hold (0.05 ns) uncertainty.
TX_WINDOW = (-0.3 + 0.05, 0.3 - 0.15)

PORTS = ("a", "b")
MODES = ("func", "shift")
CAPTURE_MODE = "capture"
DOMAINS = ("clk_core", "clk_bus", "clk_tx", "rxc_a", "rxc_b")
TX_LANES = 5
RX_LANES = 5


class ReportError(Exception):
    pass


def number(text, line_number):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"line {line_number}: '{text}' is not a number")


def parse(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise ReportError(f"{path} is empty")

    report = {"clocks": {}, "sinks": {}, "muxes": {}, "txc": {}, "launch": [], "capture": [], "tx_path": [],
              "rx_path": [], "slack": {}}
    fields_of = {"corner": 2, "mode": 2, "database": 2, "spef": 2, "clock": 5, "sink": 9, "mux": 20, "txc": 8,
                 "launch": 9, "capture": 9, "tx_path": 12, "rx_path": 8, "utilization": 6, "parasitics": 3,
                 "unannotated": 2, "slack": 6, "end": 1}
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            raise ReportError(f"{path} line {line_number}: empty line")
        if words[0].startswith("#"):
            continue
        kind = words[0]
        if "end" in report:
            raise ReportError(f"{path} line {line_number}: text after the end line")
        if kind in ("tx_path", "rx_path") and len(words) == 6 and words[5] == "none":
            raise ReportError(f"{path} line {line_number}: no timed path between {words[2]} and {words[3]}")
        if kind == "slack" and len(words) == 3 and words[2] == "none":
            raise ReportError(f"{path} line {line_number}: the timer found no {words[1]} path")
        if kind == "tx_path" and len(words) == 6 and words[5] == "unsupported":
            raise ReportError(f"{path} line {line_number}: the timer gives no common clock path credit for "
                              f"{words[2]}")
        if kind not in fields_of or len(words) != fields_of[kind]:
            raise ReportError(f"{path} line {line_number}: unparsed line '{line[:80]}'")

        def values(first):
            return [number(word, line_number) for word in words[first:]]

        if kind in ("corner", "mode", "database", "spef"):
            report[kind] = words[1]
        elif kind == "clock":
            period, rise, fall = values(2)
            report["clocks"][words[1]] = {"period": period, "rise": rise, "fall": fall}
        elif kind == "sink":
            if words[2] not in ("register", "macro"):
                raise ReportError(f"{path} line {line_number}: sink kind '{words[2]}' is neither register nor macro")
            report["sinks"].setdefault(words[1], []).append(
                {"pin": words[3], "kind": words[2], "clocks": words[4], "arrivals": values(5)})
        elif kind == "mux":
            stages = {}
            for name, first in (("port", 2), ("input", 8), ("output", 14)):
                stages[name] = {"pin": words[first], "clocks": words[first + 1],
                                "arrivals": [number(word, line_number) for word in words[first + 2:first + 6]]}
            report["muxes"][words[1]] = stages
        elif kind == "txc":
            report["txc"][words[1]] = {"pin": words[2], "clocks": words[3], "arrivals": values(4)}
        elif kind in ("launch", "capture"):
            report[kind].append({"port": words[1], "lane": words[2], "pin": words[3], "clocks": words[4],
                                 "arrivals": values(5)})
        elif kind == "tx_path":
            arrival, clock_arrival, crpr, slack = values(8)
            report["tx_path"].append({"port": words[1], "lane": words[2], "pin": words[3], "delay": words[4],
                                      "clock": words[5], "edge": words[6], "data_edge": words[7],
                                      "arrival": arrival, "clock_arrival": clock_arrival, "crpr": crpr,
                                      "slack": slack})
        elif kind == "rx_path":
            report["rx_path"].append({"port": words[1], "lane": words[2], "pin": words[3], "delay": words[4],
                                      "clock": words[5], "edge": words[6], "slack": number(words[7], line_number)})
        elif kind == "slack":
            report["slack"][words[1]] = {"slack": number(words[2], line_number),
                                         "failing": number(words[3], line_number), "from": words[4], "to": words[5]}
        elif kind == "utilization":
            cells, macros, spacers, core, unplaced = values(1)
            report["utilization"] = {"cells": cells, "macros": macros, "spacers": spacers, "core": core,
                                     "unplaced": unplaced}
        elif kind == "parasitics":
            missing, partial = values(1)
            report["parasitics"] = {"missing": missing, "partial": partial, "pins": []}
        elif kind == "unannotated":
            if "parasitics" not in report:
                raise ReportError(f"{path} line {line_number}: unannotated pin ahead of the parasitics line")
            report["parasitics"]["pins"].append(words[1])
        elif kind == "end":
            report["end"] = True

    for key in ("corner", "mode", "parasitics", "end"):
        if key not in report:
            raise ReportError(f"{path} has no {key} line")
    if report["mode"] == CAPTURE_MODE:
        if "scan_clk" not in report["clocks"]:
            raise ReportError(f"{path} has no clock scan_clk")
        for check in ("setup", "hold"):
            if check not in report["slack"]:
                raise ReportError(f"{path} has no {check} slack line")
        return report
    if "utilization" not in report:
        raise ReportError(f"{path} has no utilization line")
    if report["mode"] not in MODES:
        raise ReportError(f"{path}: unknown mode {report['mode']}")
    if report["mode"] == "func":
        clocks = ("clk_core", "clk_bus", "clk_tx") + tuple(f"txc_{port}" for port in PORTS) + \
            tuple(f"rxc_{port}" for port in PORTS)
        sink_clocks = ("clk_core", "clk_bus")
    else:
        clocks = sink_clocks = ("scan_clk",)
    for clock in clocks:
        if clock not in report["clocks"]:
            raise ReportError(f"{path} has no clock {clock}")
    for clock in sink_clocks:
        if not report["sinks"].get(clock):
            raise ReportError(f"{path} has no register clock pins on {clock}")
    for domain in DOMAINS:
        if domain not in report["muxes"]:
            raise ReportError(f"{path} has no clock mux line for {domain}")
    for port in PORTS:
        expected = {"launch": 2 * (TX_LANES + 1), "capture": 2 * RX_LANES}
        if report["mode"] == "func":
            if port not in report["txc"]:
                raise ReportError(f"{path} has no TXC arrival of port {port}")
            expected.update({"tx_path": 4 * TX_LANES, "rx_path": 4 * RX_LANES})
        for kind, count in expected.items():
            found = sum(1 for entry in report[kind] if entry["port"] == port)
            if found != count:
                raise ReportError(f"{path}: port {port} has {found} {kind} lines, {count} expected")
    return report


def latency(entry, clock, what):
    """Arrival of the active (rising) edge at a clock pin, from the clock edge that causes it."""
    if entry["clocks"] != clock["name"]:
        raise ReportError(f"{what} {entry['pin']} is clocked by '{entry['clocks']}', not {clock['name']} alone")
    late_rise, late_fall, early_rise, early_fall = entry["arrivals"]
    inverted = late_fall < late_rise
    edge = clock["fall"] if inverted else clock["rise"]
    late = late_rise - edge
    early = early_rise - edge
    if not 0.0 <= early <= late < clock["period"] / 2:
        raise ReportError(f"the latency at {what} {entry['pin']} ({late_rise:.3f} ns) lies outside half a period, "
                          f"so its clock edge cannot be told")
    return {"pin": entry["pin"], "late": late, "early": early, "inverted": inverted}


def spread(latencies):
    late = [entry["late"] for entry in latencies]
    early = [entry["early"] for entry in latencies]
    return max(max(late) - min(late), max(early) - min(early))


def clock_of(report, name):
    clock = dict(report["clocks"][name])
    clock["name"] = name
    return clock


def judge_targets(func, shift, rows, failures, notes):
    corner = func["corner"]

    def row(mode, name, figure, limit, passed):
        rows.append((corner, mode, name, figure, limit, "pass" if passed else "FAIL"))
        if not passed:
            failures.append(f"{name} at {corner} in {mode}")

    for report in (func, shift):
        parasitics = report["parasitics"]
        unannotated = parasitics["missing"] + parasitics["partial"]
        row(report["mode"], "loaded drivers without parasitics", f"{unannotated:.0f}", "0", unannotated == 0)
        if unannotated:
            print(f"{corner} {report['mode']}: no parasitics at {', '.join(parasitics['pins'][:4])}")

    # clk_core in both modes, SRAM clock pins included. In shift the domain's pins are those of clk_core in func.
    core_clock = clock_of(func, "clk_core")
    core = [latency(entry, core_clock, "clk_core pin") | {"kind": entry["kind"]} for entry in func["sinks"]["clk_core"]]
    scan_clock = clock_of(shift, "scan_clk")
    shift_sinks = {entry["pin"]: entry for entry in shift["sinks"]["scan_clk"]}
    missing = [entry["pin"] for entry in core if entry["pin"] not in shift_sinks]
    if missing:
        raise ReportError(f"{corner}: {len(missing)} clk_core pins of func have no scan_clk arrival in shift, "
                          f"{missing[0]} among them")
    shift_core = [latency(shift_sinks[entry["pin"]], scan_clock, "clk_core pin in shift") for entry in core]

    for mode, report, pins, clock in (("func", func, core, core_clock), ("shift", shift, shift_core, scan_clock)):
        insertion = max(entry["late"] for entry in pins)
        skew = spread(pins)
        row(mode, "clk_core insertion", f"{insertion:.3f} ns", f"<= {CORE_INSERTION} ns", insertion <= CORE_INSERTION)
        row(mode, "clk_core skew", f"{skew:.3f} ns", f"<= {CORE_SKEW} ns", skew <= CORE_SKEW)
        latest = max(pins, key=lambda entry: entry["late"])
        earliest = min(pins, key=lambda entry: entry["late"])
        notes.append(f"{corner} {mode}: clk_core pins by late arrival, latest {latest['pin']} {latest['late']:.3f} ns, "
                     f"earliest {earliest['pin']} {earliest['late']:.3f} ns")

        # Where the path to the latest pin spends its delay
        mux = report["muxes"]["clk_core"]
        port, mux_in, mux_out = (latency(mux[stage], clock, f"clk_core mux {stage}")["late"]
                                 for stage in ("port", "input", "output"))
        notes.append(f"{corner} {mode}: {mux['port']['pin']} port to {mux['input']['pin']} {mux_in - port:.3f} ns, "
                     f"mux {mux_out - mux_in:.3f} ns, tree from the mux output to the latest pin "
                     f"{insertion - mux_out:.3f} ns")
        if insertion > CORE_INSERTION:
            notes.append(f"{corner} {mode}: clk_core insertion misses its target by {insertion - CORE_INSERTION:.3f} ns")

    # clk_bus against the clk_core registers. The SRAM clock pins run early on purpose and are listed apart.
    registers = [entry for entry in core if entry["kind"] == "register"]
    macros = [entry for entry in core if entry["kind"] == "macro"]
    if not registers:
        raise ReportError(f"{corner}: no clk_core register pins")
    bus_clock = clock_of(func, "clk_bus")
    bus = [latency(entry, bus_clock, "clk_bus pin") for entry in func["sinks"]["clk_bus"]]
    below = min(entry["early"] for entry in registers) - min(entry["early"] for entry in bus)
    above = max(entry["late"] for entry in bus) - max(entry["late"] for entry in registers)
    offset = max(below, above)
    row("func", "clk_bus outside clk_core registers", f"{offset:.3f} ns", f"<= {BUS_BALANCE} ns",
        offset <= BUS_BALANCE)
    if macros:
        mean = sum(entry["late"] for entry in registers) / len(registers)
        leads = [mean - entry["late"] for entry in macros]
        notes.append(f"{corner} func: {len(macros)} SRAM clock pins, {min(leads):.3f} to {max(leads):.3f} ns ahead "
                     f"of the clk_core register mean ({mean:.3f} ns); clk_bus reaches {below:.3f} ns before and "
                     f"{above:.3f} ns after the register range (negative: inside it)")

    for port in PORTS:
        for mode, report, tx_name, rx_name in (("func", func, "clk_tx", f"rxc_{port}"),
                                               ("shift", shift, "scan_clk", "scan_clk")):
            tx_clock = clock_of(report, tx_name)
            launch = [latency(entry, tx_clock, "launch flop") for entry in report["launch"] if entry["port"] == port]
            launch_skew = spread(launch) * 1000
            row(mode, f"port {port} launch skew", f"{launch_skew:.0f} ps", f"<= {LANE_FLOP_SKEW * 1000:.0f} ps",
                launch_skew <= LANE_FLOP_SKEW * 1000)

            rx_clock = clock_of(report, rx_name)
            capture = [latency(entry, rx_clock, "capture flop") for entry in report["capture"]
                       if entry["port"] == port]
            capture_skew = spread(capture) * 1000
            row(mode, f"port {port} capture skew", f"{capture_skew:.0f} ps", f"<= {LANE_FLOP_SKEW * 1000:.0f} ps",
                capture_skew <= LANE_FLOP_SKEW * 1000)

        # Duty cycle from the TXC edges at the port, each edge at its late or early arrival against the other,
        # without credit for the common clock path.
        tx_clock = clock_of(func, "clk_tx")
        if abs(tx_clock["fall"] - tx_clock["period"] / 2) > 1e-3:
            raise ReportError("clk_tx is not a 50% clock in the constraints")
        txc = func["txc"][port]
        if txc["clocks"] != f"txc_{port}":
            raise ReportError(f"txc_{port} carries '{txc['clocks']}'")
        late_rise, late_fall, early_rise, early_fall = txc["arrivals"]
        period = tx_clock["period"]
        duty_low = (early_fall - late_rise) / period * 100
        duty_high = (late_fall - early_rise) / period * 100
        row("func", f"port {port} TXC duty", f"{duty_low:.1f} to {duty_high:.1f} %",
            f"{DUTY_RANGE[0]:.0f} to {DUTY_RANGE[1]:.0f} %",
            DUTY_RANGE[0] <= duty_low and duty_high <= DUTY_RANGE[1])


def judge_utilization(report, rows, failures):
    area = report["utilization"]
    if area["core"] <= 0 or area["cells"] <= 0:
        raise ReportError("the layout has no core area or no cells")
    if area["unplaced"] > 0:
        failures.append(f"{area['unplaced']:.0f} cells unplaced")
    percent = (area["cells"] + area["macros"]) / area["core"] * 100
    passed = abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE
    rows.append(("layout", "", "utilization", f"{percent:.1f} %",
                 f"{UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f} %", "pass" if passed else "FAIL"))
    if not passed:
        failures.append("utilization")


def lane_tables(report, failures):
    corner = report["corner"]
    parasitics = report["parasitics"]
    unannotated = parasitics["missing"] + parasitics["partial"]
    if unannotated:
        print(f"{corner}: {unannotated:.0f} loaded drivers without parasitics, "
              f"{', '.join(parasitics['pins'][:4])} among them")
        failures.append(f"parasitics at {corner}")
    tx_rows = []
    # The timer gives the common-path credit signed as it moves the capture edge, later for setup and earlier for
    # hold, so it is added on both sides. A credit of the other sign would count it twice and fails here.
    for entry in report["tx_path"]:
        if (entry["delay"] == "max" and entry["crpr"] < 0) or (entry["delay"] == "min" and entry["crpr"] > 0):
            raise ReportError(f"{corner}: {entry['lane']} has a {'setup' if entry['delay'] == 'max' else 'hold'} "
                              f"credit of {entry['crpr'] * 1000:+.0f} ps, against the sign the skew assumes")
        skew = (entry["arrival"] - (entry["clock_arrival"] + entry["crpr"])) * 1000
        entry["skew"] = skew
    for port in PORTS:
        for lane in dict.fromkeys(entry["lane"] for entry in report["tx_path"] if entry["port"] == port):
            for edge in ("^", "v"):
                paths = [entry for entry in report["tx_path"]
                         if entry["port"] == port and entry["lane"] == lane and entry["edge"] == edge]
                late = [entry for entry in paths if entry["delay"] == "max"]
                early = [entry for entry in paths if entry["delay"] == "min"]
                if len(late) != 1 or len(early) != 1:
                    raise ReportError(f"{corner}: {lane} has {len(late)} setup and {len(early)} hold paths at the "
                                      f"TXC {'rise' if edge == '^' else 'fall'}")
                late, early = late[0], early[0]
                if late["pin"] != early["pin"]:
                    raise ReportError(f"{corner}: {lane} is launched from two flops at one TXC edge")
                passed = TX_WINDOW[0] * 1000 <= early["skew"] and late["skew"] <= TX_WINDOW[1] * 1000
                tx_rows.append((corner, lane, "rise" if edge == "^" else "fall", f"{early['skew']:+.0f}",
                                f"{late['skew']:+.0f}", f"{late['slack'] * 1000:+.0f}", f"{early['slack'] * 1000:+.0f}",
                                f"{late['crpr'] * 1000:+.0f} / {early['crpr'] * 1000:+.0f}",
                                "pass" if passed else "FAIL"))
                if not passed:
                    failures.append(f"{lane} {'rise' if edge == '^' else 'fall'} at {corner}")

    rx_rows = []
    for port in PORTS:
        for lane in dict.fromkeys(entry["lane"] for entry in report["rx_path"] if entry["port"] == port):
            for edge in ("^", "v"):
                paths = [entry for entry in report["rx_path"]
                         if entry["port"] == port and entry["lane"] == lane and entry["edge"] == edge]
                setup = [entry["slack"] for entry in paths if entry["delay"] == "max"]
                hold = [entry["slack"] for entry in paths if entry["delay"] == "min"]
                if len(setup) != 1 or len(hold) != 1:
                    raise ReportError(f"{corner}: {lane} has {len(setup)} setup and {len(hold)} hold paths at the "
                                      f"RXC {'rise' if edge == '^' else 'fall'}")
                passed = setup[0] > 0 and hold[0] > 0
                rx_rows.append((corner, lane, "rise" if edge == "^" else "fall", f"{setup[0] * 1000:+.0f}",
                                f"{hold[0] * 1000:+.0f}", "pass" if passed else "FAIL"))
                if not passed:
                    failures.append(f"{lane} {'rise' if edge == '^' else 'fall'} at {corner}")
    return tx_rows, rx_rows


def judge_capture(report, rows, failures):
    corner = report["corner"]
    parasitics = report["parasitics"]
    unannotated = parasitics["missing"] + parasitics["partial"]
    rows.append((corner, "loaded drivers without parasitics", f"{unannotated:.0f}", "", "", "",
                 "pass" if unannotated == 0 else "FAIL"))
    if unannotated:
        failures.append(f"parasitics at {corner}")
    for check in ("setup", "hold"):
        entry = report["slack"][check]
        passed = entry["slack"] >= 0 and entry["failing"] == 0
        rows.append((corner, f"{check} worst slack", f"{entry['slack']:+.3f} ns", f"{entry['failing']:.0f}",
                     entry["from"], entry["to"], "pass" if passed else "FAIL"))
        if not passed:
            failures.append(f"{check} at {corner}")


def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for cells in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=("targets", "lanes", "capture"))
    parser.add_argument("reports", nargs="+", help="one report of timing_targets.tcl for each corner")
    parser.add_argument("--table", help="write the lane tables here as reStructuredText")
    arguments = parser.parse_args()

    failures = []
    try:
        reports = [parse(path) for path in arguments.reports]
        found = sorted(f"{report['corner']} {report['mode']}" for report in reports)
        modes = {"targets": MODES, "lanes": ("func",), "capture": (CAPTURE_MODE,)}[arguments.what]
        needed = sorted(f"{corner} {mode}" for corner in ("slow", "fast") for mode in modes)
        if found != needed:
            raise ReportError(f"reports of {', '.join(needed)} are needed, got {', '.join(found)}")
        by_case = {(report["corner"], report["mode"]): report for report in reports}

        if arguments.what == "targets":
            rows = []
            notes = []
            for corner in ("slow", "fast"):
                judge_targets(by_case[(corner, "func")], by_case[(corner, "shift")], rows, failures, notes)
            judge_utilization(by_case[("slow", "func")], rows, failures)
            print_table(("corner", "mode", "target", "figure", "limit", "result"), rows)
            for note in notes:
                print(note)
        elif arguments.what == "capture":
            rows = []
            for corner in ("slow", "fast"):
                judge_capture(by_case[(corner, CAPTURE_MODE)], rows, failures)
            print(f"Scan capture at {by_case[('slow', CAPTURE_MODE)]['clocks']['scan_clk']['period']:.1f} ns")
            print_table(("corner", "check", "figure", "failing endpoints", "from", "to", "result"), rows)
        else:
            tx_rows, rx_rows = [], []
            for report in reports:
                tx, rx = lane_tables(report, failures)
                tx_rows += tx
                rx_rows += rx
            tx_header = ("corner", "lane", "TXC edge", "early skew ps", "late skew ps", "setup slack ps",
                         "hold slack ps", "credit ps", "result")
            rx_header = ("corner", "lane", "RXC edge", "setup slack ps", "hold slack ps", "result")
            print(f"Transmit lanes, skew to TXC at the port, window {TX_WINDOW[0] * 1000:+.0f} to "
                  f"{TX_WINDOW[1] * 1000:+.0f} ps")
            print_table(tx_header, tx_rows)
            print("Receive lanes, slack at the capture flops")
            print_table(rx_header, rx_rows)
            if arguments.table:
                write_rst(arguments.table, arguments.reports, tx_header, tx_rows, rx_header, rx_rows)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    if failures:
        shown = ", ".join(failures[:6]) + (f" and {len(failures) - 6} more" if len(failures) > 6 else "")
        print(f"FAIL {shown}")
        return 1
    print("PASS")
    return 0


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in rows]
    lines.append(rule)
    return lines


def write_rst(path, sources, tx_header, tx_rows, rx_header, rx_rows):
    lines = ["RGMII lane timing", "=================", "",
             f"Written by scripts/checks/report_targets.py from {' and '.join(sources)}.", "",
             "Transmit lanes", "--------------", "",
             f"Skew of each lane to TXC at the block port, in ps. The window is {TX_WINDOW[0] * 1000:+.0f} to "
             f"{TX_WINDOW[1] * 1000:+.0f} ps, which is +-300 ps less the clock uncertainty. Skew and slack include "
             "the timer's credit for the clock path that the lane flop shares with the TXC flop, given as it moves "
             "the TXC edge at setup and at hold.", ""]
    lines += rst_table(tx_header, tx_rows)
    lines += ["", "Receive lanes", "-------------", "", "Slack at the capture flops, in ps.", ""]
    lines += rst_table(rx_header, rx_rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
