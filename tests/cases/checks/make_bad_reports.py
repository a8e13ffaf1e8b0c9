#!/usr/bin/env python3
"""Writes small reports in the form of timing_targets.tcl for the self-tests of report_targets.py.

targets_bad_slow.txt and targets_bad_fast.txt are func reports in which every figure meets its target except two at
the slow corner: one clk_core register is clocked 2.95 ns after the edge, and txd_a[1] leaves 180 ps after TXC at the
falling edge. targets_shift_slow.txt and targets_shift_fast.txt are shift reports that meet every target, and
targets_func_slow.txt a func report at the slow corner that does. Each other file differs from a passing one in one
way: targets_shift_late_slow.txt has a clk_core register 2.95 ns after the scan_clk edge, targets_bus_slow.txt has
clk_bus 0.23 ns ahead of the earliest clk_core register but behind the earliest SRAM clock pin, and
targets_credit_slow.txt gives the hold credit of the lanes with the setup sign.
"""

CORNERS = {"slow": 1.0, "fast": 0.55}


def arrivals(latency, fall_offset, half_period, inverted=False):
    """Late and early rise and fall arrivals of a pin whose active edge comes latency after its clock edge."""
    early = latency * 0.95 / 1.05
    if inverted:
        return (half_period + latency, latency + fall_offset, half_period + early, early + fall_offset)
    return (latency, half_period + latency + fall_offset, early, half_period + early + fall_offset)


def line(*fields):
    return " ".join(f"{field:.4f}" if isinstance(field, float) else str(field) for field in fields)


def mux(domain, port, clock, half_period, input_pin, input_latency, output_latency):
    mux_cell = f"u_{domain}_clock_mux.u_cell"
    return line("mux", domain, port, clock, 0.0, half_period, 0.0, half_period,
                f"{mux_cell}/{input_pin}", clock, *arrivals(input_latency, 0.01, half_period),
                f"{mux_cell}/X", clock, *arrivals(output_latency, 0.01, half_period))


def report(corner, scale, mode="func", late_core=None, bus=(2.20, 2.35), hold_credit_sign=-1):
    lines = [f"# written by tests/cases/checks/make_bad_reports.py", f"corner {corner}", f"mode {mode}",
             "database tests/cases/checks/none.odb", "spef tests/cases/checks/none.spef", "parasitics 0 0"]
    if mode == "func":
        clocks = {"clk_core": 8.51, "clk_bus": 17.02, "clk_tx": 40.0, "rxc_a": 39.996, "rxc_b": 39.996,
                  "txc_a": 40.0, "txc_b": 40.0}
        core_clock, bus_clock, tx_clock = "clk_core", "clk_bus", "clk_tx"
        offset = 0.0
    else:
        clocks = {"scan_clk": 40.0}
        core_clock = bus_clock = tx_clock = "scan_clk"
        offset = 0.20
    for name, period in clocks.items():
        lines.append(line("clock", name, period, 0.0, period / 2))

    core = [2.10, 2.25, 2.40, 2.31]
    if late_core is not None:
        core.append(late_core)
    for index, latency in enumerate(core):
        lines.append(line("sink", core_clock, "register", f"u_core.r[{index}]/CLK", core_clock,
                          *arrivals((latency + offset) * scale, 0.02, clocks[core_clock] / 2)))
    lines.append(line("sink", core_clock, "macro", "u_core.u_macro/A_CLK", core_clock,
                      *arrivals((1.85 + offset) * scale, 0.02, clocks[core_clock] / 2)))
    for index, latency in enumerate(bus):
        lines.append(line("sink", bus_clock, "register", f"u_bus.r[{index}]/CLK", bus_clock,
                          *arrivals((latency + offset) * scale, 0.02, clocks[bus_clock] / 2)))

    for domain in ("clk_core", "clk_bus", "clk_tx", "rxc_a", "rxc_b"):
        if mode == "func":
            lines.append(mux(domain, domain, domain, clocks[domain] / 2, "A0", 0.04 * scale, 0.33 * scale))
        else:
            lines.append(mux(domain, "scan_clk", "scan_clk", 20.0, "A1", 0.24 * scale, 0.53 * scale))

    for port in ("a", "b"):
        tx_lanes = [f"txd_{port}[{index}]" for index in range(4)] + [f"tx_ctl_{port}"]
        rx_lanes = [f"rxd_{port}[{index}]" for index in range(4)] + [f"rx_ctl_{port}"]
        for lane in tx_lanes + [f"txc_{port}"]:
            flop = f"u_port_{port}.{lane.replace('[', '').replace(']', '')}"
            lines.append(line("launch", port, lane, f"{flop}.rise_q/CLK", tx_clock,
                              *arrivals((2.00 + offset) * scale, 0.03, 20.0)))
            lines.append(line("launch", port, lane, f"{flop}.fall_q/CLK", tx_clock,
                              *arrivals((2.06 + offset) * scale, 0.03, 20.0, inverted=True)))
        rx_clock = f"rxc_{port}" if mode == "func" else "scan_clk"
        rx_half = 19.998 if mode == "func" else 20.0
        for lane in rx_lanes:
            flop = f"u_port_{port}.{lane.replace('[', '').replace(']', '')}"
            for edge, inverted in (("^", False), ("v", True)):
                pin = f"{flop}.{'rise' if edge == '^' else 'fall'}_capture"
                lines.append(line("capture", port, lane, f"{pin}/CLK", rx_clock,
                                  *arrivals((0.80 + offset) * scale, 0.02, rx_half, inverted)))
        if mode != "func":
            continue

        txc_rise = 3.20 * scale
        txc_fall = 3.15 * scale
        lines.append(line("txc", port, f"txc_{port}", f"txc_{port}", txc_rise, 20.0 + txc_fall,
                          txc_rise * 0.95 / 1.05, 20.0 + txc_fall * 0.95 / 1.05))
        for lane in tx_lanes:
            flop = f"u_port_{port}.{lane.replace('[', '').replace(']', '')}"
            for edge, start, txc in (("^", 0.0, txc_rise), ("v", 20.0, txc_fall)):
                pin = f"{flop}.{'rise' if edge == '^' else 'fall'}_q/CLK"
                late_skew = 0.180 if (late_core, lane, edge) == (2.95, "txd_a[1]", "v") else 0.060
                early_skew = -0.070
                crpr = 0.20 * scale
                clock_early = start + txc * 0.95 / 1.05
                clock_late = start + txc
                lines.append(line("tx_path", port, lane, pin, "max", f"txc_{port}", edge, edge,
                                  clock_early + crpr + late_skew, clock_early, crpr, 0.15 - late_skew))
                lines.append(line("tx_path", port, lane, pin, "min", f"txc_{port}", edge, edge,
                                  clock_late - crpr + early_skew, clock_late, hold_credit_sign * crpr,
                                  early_skew + 0.25))
        for lane in rx_lanes:
            flop = f"u_port_{port}.{lane.replace('[', '').replace(']', '')}"
            for edge in ("^", "v"):
                pin = f"{flop}.{'rise' if edge == '^' else 'fall'}_capture"
                lines.append(line("rx_path", port, lane, f"{pin}/D", "max", f"rxc_{port}", edge, 1.25 * scale))
                lines.append(line("rx_path", port, lane, f"{pin}/D", "min", f"rxc_{port}", edge, 0.24 / scale))

    lines.append(line("utilization", 1010000.0, 1152980.0, 410000.0, 3840000.0, 0))
    lines.append("end")
    return "\n".join(lines) + "\n"


CASES = {
    "targets_bad_slow.txt": report("slow", CORNERS["slow"], late_core=2.95),
    "targets_bad_fast.txt": report("fast", CORNERS["fast"]),
    "targets_func_slow.txt": report("slow", CORNERS["slow"], late_core=2.30),
    "targets_shift_slow.txt": report("slow", CORNERS["slow"], mode="shift", late_core=2.30),
    "targets_shift_fast.txt": report("fast", CORNERS["fast"], mode="shift"),
    "targets_shift_late_slow.txt": report("slow", CORNERS["slow"], mode="shift", late_core=2.75),
    "targets_bus_slow.txt": report("slow", CORNERS["slow"], bus=(1.85, 2.35)),
    "targets_credit_slow.txt": report("slow", CORNERS["slow"], hold_credit_sign=1),
}

for name, text in CASES.items():
    with open(name, "w") as handle:
        handle.write(text)
