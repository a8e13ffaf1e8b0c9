#!/usr/bin/env python3
"""Write the clock insertion delays of the block and the clk_bus phase budget as reStructuredText, from the
func reports of scripts/checks/timing_targets.tcl, the functional constraints and a sign-off record."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import report_targets  # noqa: E402

CORNERS = ("slow", "fast")


class InputError(Exception):
    pass


def insertion(report, domain, entries, what):
    """Late and early insertion of each clock pin, from the clock's edge at its port."""
    clock = report_targets.clock_of(report, domain)
    port = report_targets.latency(report["muxes"][domain]["port"], clock, f"{domain} port")
    delays = []
    for entry in entries:
        pin = report_targets.latency(entry, clock, what)
        delays.append((pin["early"] - port["early"], pin["late"] - port["late"]))
    if not delays:
        raise InputError(f"{report['corner']}: no {what} on {domain}")
    return delays


def groups(report):
    """The clock pin groups of each domain that the report lists."""
    sinks = report["sinks"]
    for domain in ("clk_core", "clk_bus"):
        for kind, label in (("register", "registers"), ("macro", "SRAM clock pins")):
            entries = [entry for entry in sinks.get(domain, []) if entry["kind"] == kind]
            if entries or kind == "register":
                yield domain, label, insertion(report, domain, entries, f"{domain} {kind} pin")
    launch = report["launch"]
    yield "clk_tx", "RGMII launch flops", insertion(report, "clk_tx", launch, "clk_tx launch pin")
    for port in report_targets.PORTS:
        capture = [entry for entry in report["capture"] if entry["port"] == port]
        yield f"rxc_{port}", "RGMII capture flops", insertion(report, f"rxc_{port}", capture, f"rxc_{port} capture pin")


def phase_slacks(record_path):
    with open(record_path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].strip():
        raise InputError(f"{record_path} has no title line")
    text = " ".join(" ".join(lines).split())
    found = {"title": lines[0].strip()}
    for check in ("setup", "hold"):
        match = re.search(rf"worst {check} is (core to bus|bus to core) at ([+-]\d+\.\d+) ns \((slow|fast)", text)
        if not match:
            raise InputError(f"{record_path} gives no worst {check} slack between clk_bus and clk_core")
        found[check] = {"direction": match.group(1), "slack": float(match.group(2)), "corner": match.group(3)}
    return found


def phase_offset(sdc_path):
    with open(sdc_path) as handle:
        text = handle.read()
    base = re.search(r"set_clock_uncertainty\s+-hold\s+(\S+)\s+\[all_clocks\]", text)
    crossing = {}
    for source, target in (("clk_bus", "clk_core"), ("clk_core", "clk_bus")):
        match = re.search(rf"set_clock_uncertainty\s+-hold\s+(\S+)\s+-from\s+\[get_clocks {source}\]\s+"
                          rf"-to\s+\[get_clocks {target}\]", text)
        if not match:
            raise InputError(f"{sdc_path} has no hold uncertainty from {source} to {target}")
        crossing[(source, target)] = float(match.group(1))
    if not base:
        raise InputError(f"{sdc_path} has no hold uncertainty on all clocks")
    derates = {}
    for side in ("late", "early"):
        match = re.search(rf"set_timing_derate\s+-{side}\s+(\S+)\s+-cell_delay", text)
        if not match:
            raise InputError(f"{sdc_path} has no {side} cell derate")
        derates[side] = float(match.group(1))
    offsets = {round(value - float(base.group(1)), 4) for value in crossing.values()}
    if len(offsets) != 1:
        raise InputError(f"{sdc_path} times the two directions between clk_bus and clk_core with different offsets")
    return offsets.pop(), float(base.group(1)), derates


def rst_table(title, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow_report")
    parser.add_argument("fast_report")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--record", required=True, help="sign-off record with the clk_bus to clk_core slacks")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        reports = [report_targets.parse(path) for path in (args.slow_report, args.fast_report)]
        for report, corner in zip(reports, CORNERS):
            if report["corner"] != corner or report["mode"] != "func":
                raise InputError(f"expected the {corner} corner in func, found {report['corner']} in {report['mode']}")
        databases = {os.path.basename(report["database"]) for report in reports}
        rows = []
        for report in reports:
            for domain, label, delays in groups(report):
                early = [delay[0] for delay in delays]
                late = [delay[1] for delay in delays]
                rows.append((domain, report["corner"], label, str(len(delays)),
                             *(f"{value:.3f}" for value in (min(early), sum(early) / len(early), max(early),
                                                            min(late), sum(late) / len(late), max(late)))))
        offset, base_hold, derates = phase_offset(args.sdc)
        slacks = phase_slacks(args.record)
    except (report_targets.ReportError, InputError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    order = {domain: index for index, domain in enumerate(report_targets.DOMAINS)}
    rows.sort(key=lambda row: (order[row[0]], CORNERS.index(row[1])))
    header = ("Clock", "Corner", "Clock pins", "Count", "Early min", "Early mean", "Early max",
              "Late min", "Late mean", "Late max")
    sources = ", ".join(os.path.basename(path) for path in (args.slow_report, args.fast_report))
    hold, setup = slacks["hold"], slacks["setup"]
    lines = [f".. Generated by scripts/views/clock_insertion.py from {sources}, "
             f"{os.path.basename(args.sdc)} and {os.path.basename(args.record)} (make integration-tables). "
             "Do not edit.", "",
             f"The delays are in ns, from the clock's edge at its port to the rising edge at each clock pin of "
             f"{' and '.join(sorted(databases))} in functional mode, with the extracted parasitics of the corner. "
             "For the flops behind a clock inverter (the falling-edge halves of the RGMII lanes) the rising edge "
             "at the pin comes from the port's falling edge, and the delay is taken from that edge. Late is the "
             f"latest arrival with the late derate of {derates['late']:.2f}, early the earliest with "
             f"{derates['early']:.2f}. The report lists every "
             "register and SRAM clock pin of clk_core and clk_bus, but only the RGMII launch and capture flops of "
             "clk_tx, rxc_a and rxc_b. The other registers of those three domains are not in it.", ""]
    lines += rst_table("Clock insertion delay, functional mode", header, rows)
    lines += [f"The constraints time every path between clk_bus and clk_core with an offset of "
              f"{offset:.1f} ns either way between the two clocks at the ports, on top of the "
              f"{base_hold:.2f} ns hold uncertainty of each clock. With that offset the worst hold slack between "
              f"them is {hold['slack']:+.3f} ns ({hold['direction']}, {hold['corner']} corner) and the worst setup "
              f"slack {setup['slack']:+.3f} ns ({setup['direction']}, {setup['corner']} corner), as given in the "
              f"sign-off record ({slacks['title']}) from a timer session on the same layout."]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
