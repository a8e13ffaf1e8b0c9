# tsn_controller

`tsn_controller` is the two-port TSN end-station Ethernet controller of a zone-controller SoC, built as one flat
block in IHP SG13G2 at 117.5 MHz. Each port has a 100 Mb/s RGMII MAC with IEEE 802.3br frame preemption, eight
traffic-class queues under an 802.1Qbv gate control list and four 802.1Qav credit-based shapers. Shared logic
adds 802.1Qci stream filtering with 16 flow meters, an 802.1AS time unit with SFD timestamps and a PI servo,
32-bit AXI4-Stream host streams and an AXI4-Lite configuration port. Nine SRAM macros hold the frame buffers,
the gate lists and the stream table.

![Routed layout](doc/layout.png)

## Status

The block is not signed off. The last whole sign-off run (sign-off 03 in [runs/](runs/)) is on the layout built
from commit d8d6a76 with the flow of commit 0b74c96 (layout run 16). Every layout and timing check passes there:
setup and hold in both modes at slow, typical and fast (worst setup +0.033 ns, worst hold +0.076 ns), DRC, LVS,
routing, antenna, grid, IR drop, power, electrical, clocks, equivalence with the synthesized netlist and with the
RTL, crossings, structure, constraints and macros. After the bench's rollover fix the bench (all ten runs),
coverage and the gate-level runs pass on the same netlists. Still open are the mutant draw (22 or 23 of 30
caught where 85% is needed) and the run record, which is written only from a run with nothing open.

Placed timing meets its target: with timing-driven placement and the RTL's register stages, the placed WNS at the
slow corner in func mode is -0.208 ns against the -0.43 ns bound (it was -6.747 ns at the freeze RTL with the
earlier placement). Our own checks pass every clock, lane, utilization and scan target on that layout in func mode. In shift
mode the clk_core insertion delay (3.551 ns at the slow corner) and the port flop skews (up to 334 ps) miss their
targets ([runs/checks_shift_capture.rst](runs/checks_shift_capture.rst)), and scan capture timing passes. Open items,
each with its reason, are in [signoff/pending](signoff/pending): the mutant draw, the run record, the bench's
list of rules it does not exercise and of new checks not yet seen to fail, and two gate control faults found outside the bench (a stale list read after a wrap, and a scan
that never restarts when the gate is disabled between placing a change and its swap).

RTL freeze is declared at commit 550b191. Changes since, each with the report that gave its reason in its commit:
register stages for the placed-timing target (register reads, the host stream and its room, credit and meter
sums, the selection's head, the receive CRC start, the push and the merge's sender), and fixed selects in the
merge and the stream filter, which the mutant check's netlist front end misread.

| Target (specification) | Measured | Where from |
|---|---|---|
| Clock 117.5 MHz (8.51 ns), func and shift, slow, typical and fast corners, 5% OCV | setup and hold met in both modes, worst setup +0.033 ns, worst hold +0.076 ns | sign-off 03, slack |
| Placed WNS within 5% of the period (-0.43 ns), slow corner, func | -0.208 ns, 17 endpoints under 0 | layout run 16, place report |
| RGMII transmit lanes within ±0.3 ns of TXC at both corners | all 80 lane-edge rows pass, skew -211 to +138 ps at slow (window -250 to +150 ps) | layout run 16, our lane check; [runs/rgmii_lanes_d8d6a76.rst](runs/rgmii_lanes_d8d6a76.rst) |
| RGMII receive lanes captured with positive setup and hold at both corners | at least +220 ps setup and +685 ps hold | layout run 16, our lane check; sign-off 03, slack |
| TXC duty cycle 45 to 55% | 49.4 to 50.9% slow, 49.7 to 50.4% fast | layout run 16, our target check |
| Skew among each port's launch or capture flops ≤ 150 ps | func: 85 ps launch, 84 ps capture at slow; shift: 311 ps launch, 334 ps capture at slow (fails), 139 ps at fast | layout run 16, our target check |
| clk_core skew ≤ 0.6 ns (SRAM clock pins included) | 0.584 ns slow, 0.233 ns fast, the same in both modes | layout run 16, our target check |
| clk_core insertion delay ≤ 2.7 ns | func: 2.550 ns slow, 1.013 ns fast; shift (from scan_clk): 3.551 ns slow (fails), 1.349 ns fast | layout run 16, our target check |
| clk_bus balanced to clk_core within 0.2 ns (plan) | 0.010 ns outside the clk_core register range at slow, 0.037 ns at fast | layout run 16, our target check |
| Scan capture timing (test_mode 1, scan_en 0, 40 ns) | worst setup +1.482 ns (slow), worst hold +0.101 ns (fast), both met | layout run 16, our capture check |
| SRAM read and input hold (review finding R19) | read at least +0.805 ns slow, input hold at least +0.148 ns fast | layout run 16, SRAM slack report |
| Clocks: built trees, slew, registers at ports near their mean (sign-off clocks) | pass | sign-off 03, clocks and electrical |
| Utilization 56% | 56.9% routed (54.2% placed) | layout run 16, our target and floorplan checks |
| Static IR drop ≤ 3% per rail | 0.097% (1.16 mV), fed where an assumed chip TopMetal2 grid of 200 um pitch crosses the TopMetal1 straps | sign-off 03, ir |
| Power (workload run, typical corner) | 92.5 mW, of it 31.7 mW in the clock trees | sign-off 03, power |
| DRC (no waiver) and LVS | pass (main rules; density and extra rules not run) | sign-off 03, drc, lvs |
| Line rate on both ports both ways (FIGURE line_rate_pct 100) | 100 in the workload run (goal passes) | sign-off 03, bench and goals |
| Cells about 95,000 (planned size; sign-off ceiling 190,000) | 98,206 cells, 92,892 without buffers and ties, 25,843 registers | synthesis of commit d8d6a76; [runs/sizing.rst](runs/sizing.rst) |

The planned size is about 95,000 cells. The first estimate of about 31,000 did not hold for the specified
function (the registers alone come to about 25,000), and the specification's size was corrected to the
synthesized count at QUEUE_DEPTH 4, with sign-off's ceiling at twice it (190,000 cells). QUEUE_DEPTH stays at the
bottom of its range (4), and nothing is cut or padded for the count; [runs/sizing.rst](runs/sizing.rst) has the
counts. The die, 3,069 x 2,200 um (6.75 mm2), lies inside the specification's die-area goal of 6.9 mm2.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the block's specification: clocks, modes, resets, units, memories, budgets, floorplan, grid, test |
| [doc/interface.rst](doc/interface.rst) | ports, frame formats, register map, ordering and reset behaviour, as verified |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings of the plan, their fixes and what covers them |
| [runs/](runs/) | the table of layout and sign-off runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Tools the project needs

The project is built with the tools listed in [tools/README.rst](tools/README.rst), all of which are named only in
`tools/`, and open tools: Verilator for the testbench, OpenROAD for pictures, KLayout for the GDS merge, rumur for
the 802.3br models and Python 3.11. Sign-off is the machine's `signoff` command, configured in `signoff/`; only its
verdict SIGNOFF PASS counts as signed off. The IHP SG13G2 PDK is read from `$PDK_ROOT`.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, synthesis, floorplan and placement, the constraint, supply, macro and floorplan checks on the placed design, equivalence of the placed netlist with the RTL, sign-off's early checks and the self-tests of our own checks |
| `make sim` | every testbench run in Verilator |
| `make verify-failure` | the testbench's 802.3br verify failure run (about 3.3 ms of simulated time), outside sign-off's list of runs |
| `make model` | the two Murphi models of the 802.3br merge (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `eco` | the flow, one stage at a time, each saved as a database under `build/pnr/` |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode |
| `make signoff` | the whole flow from a clean checkout to the ECO round's GDS, then `signoff run` and our own checks |
| `make check-targets check-lanes check-capture check-scan check-xprop` | our own checks of what sign-off does not measure: clock skew and insertion and port flop skew in func and shift, TXC duty cycle, per-lane RGMII tables, utilization, scan capture timing, the scan flush and the four-state reset run |

`build/` holds every result and is never committed. Each stage reruns when the content of its inputs changes.
