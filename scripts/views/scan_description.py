#!/usr/bin/env python3
"""Scan description of the block for test generation, traced from the final netlist."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from scan_flush import (CHAINS, CLOCK_GATE, INVERTER, LOCKUP_LATCH, MUX, PERIOD, SCAN_FLOP, CheckError, Netlist,
                        cell_outputs)

TOP = "tsn_controller"
FORMAT = 1
RESET_PORTS = ("rst_core_n", "rst_bus_n", "rst_tx_n", "rst_rxa_n", "rst_rxb_n")
CLOCK_PORTS = ("clk_core", "clk_bus", "clk_tx", "rxc_a", "rxc_b")

# Mode pins, from the shift and capture constraints and the flush testbench
MODES = (
    ("shift", [("test_mode", "1"), ("scan_en", "1"), ("scan_clk", "clock")]
     + [(port, "1") for port in RESET_PORTS] + [(port, "0") for port in CLOCK_PORTS]),
    ("capture", [("test_mode", "1"), ("scan_en", "0"), ("scan_clk", "clock")]
     + [(port, "1") for port in RESET_PORTS] + [(port, "0") for port in CLOCK_PORTS]),
)

FORMAT_NOTES = """\
# One record a line, fields separated by spaces. Instance names are those of the netlist without the Verilog
# escape. Positions count from 0 at the scan_in side.
#   format N                                   version of this layout
#   design NAME
#   clock scan_clk PERIOD_NS                   shift clock, data launched and captured on its rising edge at the ports
#   scan_input T_NS                            scan_in applied T_NS after the rising edge of scan_clk
#   scan_strobe T_NS                           scan_out strobed T_NS after the rising edge, ahead of the next one
#   pin MODE PORT VALUE                        VALUE is 0, 1 or clock, and a 0 or 1 holds through every cycle
#                                              of the mode, capture pulse included
#   chains N                                   number of chains
#   chain C SCAN_IN SCAN_OUT LENGTH LATCHES INVERTED
#   segment C FIRST LAST DOMAIN EDGE SHIFT_EDGE  flops FIRST to LAST of one functional clock and edge, and their
#                                              edge of scan_clk in shift
#   latch C POSITION INSTANCE                  lockup latch ahead of the flop at POSITION
#   flop C POSITION INSTANCE
#   unchained INSTANCE                         a scan flop on no chain
"""

# Reset rule for test generation
RESET_NOTES = f"""\
# Resets
# {", ".join(RESET_PORTS)} are held at 1 through shift and capture, from
# before the first shift cycle until the last response is shifted out, and no capture pattern may pulse one. A reset
# changes only while scan_clk is stopped, at least {PERIOD:g} ns before the next scan_clk edge. Scan does not test the
# reset logic (the synchronizers' functional side and a reset stuck inactive), which only the functional testbench
# covers.
"""


class Clocks:
    """Functional clock port and edge, and the scan_clk edge in shift, of each flop clock net."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}

    def select_functional(self, net):
        """Value of a mux select in functional mode, where test_mode and scan_en are 0."""
        inverted = False
        while True:
            cell, pin, net = self.netlist.source(net)
            if cell is None:
                if net in ("test_mode", "scan_en"):
                    return int(inverted)
                raise CheckError(f"clock mux select comes from port {net}")
            master, pins = self.netlist.cells[cell]
            if master.startswith("sg13g2_tie"):
                return int(master == "sg13g2_tiehi") ^ inverted
            if not INVERTER.match(master):
                raise CheckError(f"clock mux select driven by {master} {cell}")
            inverted = not inverted
            net = pins["A"]

    def domain(self, net, what):
        """Port and edge of the functional clock of a clock net."""
        inverted = False
        start = net
        while True:
            if net in self.cache:
                port, edge = self.cache[net]
                break
            cell, pin, net = self.netlist.source(net)
            if cell is None:
                port = net
                edge = "rise"
                break
            master, pins = self.netlist.cells[cell]
            if INVERTER.match(master):
                inverted = not inverted
                net = pins["A"]
            elif MUX.match(master):
                net = pins["A1"] if self.select_functional(pins["S"]) else pins["A0"]
            elif CLOCK_GATE.match(master):
                net = pins["CLK"]
            else:
                raise CheckError(f"the functional clock of {what} passes {master} {cell}")
        if inverted:
            edge = "fall" if edge == "rise" else "rise"
        else:
            self.cache[start] = (port, edge)
        return port, edge

    def shift_edge(self, net, what):
        return "fall" if self.netlist.clock_polarity(net, what) else "rise"


def trace_chain(netlist, chain):
    """Walks one chain back from its scan_out port to its scan_in port: flops and lockup latches, scan_in first."""
    elements = []
    inverted = False
    port = f"scan_in[{chain}]"
    cell, pin, net, flip = netlist.data_source(f"scan_out[{chain}]")
    inverted ^= flip
    while cell is not None:
        master, pins = netlist.cells[cell]
        if SCAN_FLOP.match(master):
            if netlist.constant(pins["SCE"]) != 1:
                raise CheckError(f"chain {chain}: scan enable of {cell} is not high in shift")
            elements.append(("flop", cell))
            cell, pin, net, flip = netlist.data_source(pins["SCD"])
        elif LOCKUP_LATCH.match(master):
            if netlist.constant(pins["RESET_B"]) != 1:
                raise CheckError(f"chain {chain}: lockup latch {cell} is held in reset")
            elements.append(("latch", cell))
            cell, pin, net, flip = netlist.data_source(pins["D"])
        else:
            raise CheckError(f"chain {chain}: the scan path passes {master} {cell}")
        inverted ^= flip
        if len(elements) > len(netlist.cells):
            raise CheckError(f"chain {chain}: the scan path loops")
    if net != port:
        raise CheckError(f"chain {chain}: the scan path starts at port {net}, not {port}")
    elements.reverse()
    if not elements or elements[0][0] != "flop":
        raise CheckError(f"chain {chain}: the chain does not start on a flop")
    return elements, inverted


def describe(netlist):
    clocks = Clocks(netlist)
    lines = [f"format {FORMAT}", f"design {TOP}", f"clock scan_clk {PERIOD:g}",
             f"scan_input {PERIOD / 4:g}", f"scan_strobe {PERIOD - 1:g}"]
    for mode, pins in MODES:
        for port, value in pins:
            if port not in netlist.ports:
                raise CheckError(f"mode pin {port} is not a port of the netlist")
            lines.append(f"pin {mode} {port} {value}")
    lines.append(f"chains {CHAINS}")

    chained = set()
    for chain in range(CHAINS):
        elements, inverted = trace_chain(netlist, chain)
        flops = [name for kind, name in elements if kind == "flop"]
        latches = []
        segments = []
        position = 0
        for kind, name in elements:
            if kind == "latch":
                latches.append((position, name))
                continue
            clock = netlist.cells[name][1]["CLK"]
            key = clocks.domain(clock, name) + (clocks.shift_edge(clock, name),)
            if segments and segments[-1][2] == key:
                segments[-1][1] = position
            else:
                segments.append([position, position, key])
            position += 1
        chained.update(flops)

        lines.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {len(flops)} {len(latches)} {int(inverted)}")
        for first, last, (domain, edge, shift_edge) in segments:
            lines.append(f"segment {chain} {first} {last} {domain} {edge} {shift_edge}")
        for position, name in latches:
            lines.append(f"latch {chain} {position} {name}")
        for position, name in enumerate(flops):
            lines.append(f"flop {chain} {position} {name}")

    for name in sorted(netlist.cells):
        if SCAN_FLOP.match(netlist.cells[name][0]) and name not in chained:
            lines.append(f"unchained {name}")
    return lines, len(chained)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the block")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        model = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
        netlist = Netlist(arguments.netlist, cell_outputs(model))
        lines, total = describe(netlist)
    except (CheckError, OSError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    header = (f"# Scan description of {TOP}, generated by make views from the final netlist "
              f"({os.path.basename(arguments.netlist)}) by scripts/views/scan_description.py\n")
    with open(arguments.out, "w") as handle:
        handle.write(header + FORMAT_NOTES + RESET_NOTES + "\n".join(lines) + "\n")
    print(f"{total} flops in {CHAINS} chains written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
