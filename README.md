# tsn_controller

`tsn_controller` is the two-port TSN end-station Ethernet controller of a zone-controller SoC, built as one flat
block in IHP SG13G2 at 117.5 MHz. Each port has a 100 Mb/s RGMII MAC with IEEE 802.3br frame preemption, eight
traffic-class queues under an 802.1Qbv gate control list and four 802.1Qav credit-based shapers. Shared logic
adds 802.1Qci stream filtering with 16 flow meters, an 802.1AS time unit with SFD timestamps and a PI servo,
32-bit AXI4-Stream host streams and an AXI4-Lite configuration port. Nine SRAM macros hold the frame buffers,
the gate lists and the stream table.

![Routed layout](doc/layout.png)

## Status

Release 1.1 recovers the power of release 1.0 and keeps everything else. The registers that already loaded
only under a condition now sit behind clock gates with that condition as enable (5,619 bits, 254 new gates, the
existing clock_gate cell and its scan_en test convention), one gate above each table of gated entries stops
the entry gates between writes, and the clock tree is built from buf_2 leaves. Each reset domain now has a
planned tree, built by the place stage: the bypass mux at the centre of the domain's reset pins, two delay
cells, and buffers of fanout 8 by recursive bisection, kept through repair and the ECO round
([runs/reset_trees_run22.rst](runs/reset_trees_run22.rst)). The core reset went from 44 levels and 0.43 to
7.19 ns of insertion to 7 levels and 2.25 to 3.14 ns, and every domain keeps at least +2.17 ns of recovery and
removal and +4.29 ns on the capture bound at the slow corner (`make check-reset-trees`).

Workload power at the typical corner is 51.43 mW (97.5 mW at release 1.0, goal at most 68 mW), with every timing
and clock target of release 1.0 met in both modes at both corners and the outline, pins and supply straps
unchanged (`make check-outline` against release 1.0's abstract). The netlist is proved equal to release 1.0's
register by register, clock gates taken as enables (`make equiv-release`). The layout is run 22; the power
trials are in [runs/power_1_1.rst](runs/power_1_1.rst) and the analysis of release 1.0 in
[runs/power_1_0.rst](runs/power_1_0.rst).

The testbench gained three phases in existing runs (test=errors and test=resets), which catch three survivors
of the mutant draw of release 1.1's RTL; six more are argued unobservable or out of a short run's reach in
[runs/bench_survivors.rst](runs/bench_survivors.rst). The timing model's input margin for the budgets'
reference register went from 30 to 70 ps, after sign-off's pick was measured 31 to 35 ps later than ours on
run 21 and 63 ps later on run 22 ([runs/model_reference_run21.rst](runs/model_reference_run21.rst)); our own
pick is made before the parasitics are read, and making it after them, as sign-off does, is left open.

Release 1.1 is commit 4ea199b. A whole run with `--record` on layout run 22 in the working tree (sign-off 10,
[runs/signoff_08_10_record.rst](runs/signoff_08_10_record.rst)) ended in **SIGNOFF PASS** with 31 checks passed and
renewed [runs/signoff.csv](runs/signoff.csv), which commit 4ea199b holds; two earlier whole runs on the same layout
(sign-offs 08 and 09) ended before their verdict, one for the machine's memory and one when the machine was shut
down. From a clean clone of 4ea199b with build/ empty, `make signoff THREADS=8
SIGNOFF_OPTIONS=--release` rebuilt layout run 22 byte for byte from committed files (synthesis 4 minutes, layout
and views 8 minutes) and ended in **SIGNOFF PASS** with the release bars, 31 checks passed, and our own checks
after it passed (sign-off 11, [runs/signoff_11_release.rst](runs/signoff_11_release.rst)). Its first run, at
`SIGNOFF_JOBS=12`, passed every check up to goals and was then stopped by the machine's memory in the faults check;
the verdict is that of the second run at `SIGNOFF_JOBS=8` in the same clone, with the layout up to date. In the
clone the lock check printed N/A (no locked limits lie beside it); it passed in the project's checkout. The mutants check caught 28 of 30 (93.3%) in
all and 16 of 20 (80%) in control. What stays open, each with its reason, is in [signoff/pending](signoff/pending) and
the release notes.

Release 1.0 stays buildable and named: it is commit 3f7127b, and the repository keeps no tags, so releases are
named by commit.

For release 1.0, from a clean clone of commit 3f7127b, `make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_OPTIONS=--release` rebuilt everything from committed files (synthesis 4 minutes, layout to the views 7
minutes, at 8 threads) and ended in SIGNOFF PASS with the release bars, 31 checks passed (sign-off 06,
[runs/signoff_06_release.rst](runs/signoff_06_release.rst)). Its first run, 67 minutes in all, failed only the
faults check for a full disk; the second, in the same clone with the layout up to date, took 1 h 49 min. The
figures equal sign-off 05's below. Its hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF at three
corners, the SDC of each mode and the chip's around the model, the scan description and the per-lane RGMII tables)
are listed with their SHA-256 sums, the figures and what is open in
[doc/release_notes.rst](doc/release_notes.rst), and described for the chip in
[doc/integration.rst](doc/integration.rst). One statement of the release notes at 3f7127b was corrected after it:
the timing model reads the host stream inputs 15 to 17 ps better than flat at setup, not only worse (commit 8238129). On the branch after it, the model is timed from the block's reference registers and its host and
AXI4-Lite input checks are raised to the safe side, so `make check-model-ports` passes on layout run 20
([runs/model_ports_run20.rst](runs/model_ports_run20.rst)); the committed views of release 1.0 predate that change.
The kit's extra DRC rules, run apart on the release layout, found no marker.

Release 1.0 was signed off: SIGNOFF PASS in a whole run on commit faffe66 and in `signoff run --release` on commit e1cda55 (sign-off 05, [runs/signoff_05_release.rst](runs/signoff_05_release.rst)), both on the layout of run 20. The layout is run 20 in [runs/](runs/): the netlist synthesized from the RTL of commit d2f49f1 (identical to
the one from commit 570983d, as the later RTL change is an assertion) through the flow of commit 6896957. Its whole sign-off is sign-off 04
([runs/signoff_04_final.rst](runs/signoff_04_final.rst)). Its first whole run, with `--record`, failed only the run record on its own stale pending row; two more were stopped before their verdict (memory, end of session), and the fourth passed all 31 judged checks. Sign-off 05 added the transmit count cases to the bench (frames of mixed lengths against TX_FRAMES, TX_BYTES and TX_FRAGMENTS, and a transmit line reset at three points of a frame against the count point that the interface document now states), with four more faults (41), and the mutant draw rose to 27 of 30 in all. Sign-off's DRC ran the main rules only (the kit's extra rules are not run above 10,000 cells, and density was not checked).

A clean rebuild of commit 0534bdb at 8 threads (synthesis to the ECO round's views, 8 minutes) gave the signed-off
layout byte for byte: DEF, netlist, Liberty and SPEF files all equal.

This round fixed two gate control faults that the bench now reaches (a stale list word after an in-list wrap, and a
scan that never restarted when the gate was disabled between placing a change and its swap), timed the allowed
0.1 ns offset between clk_bus and clk_core, and held every clock target in shift mode too. Shift missed the
insertion delay target by 0.85 ns on run 16, because scan_clk came from the south edge to the core clock mux by
the north pin; scan_clk now has its pin beside clk_core ([runs/17_scan_clock_feed.rst](runs/17_scan_clock_feed.rst)).
The bench gained directed cases for every survivor of the last mutant draw that has an observable effect, for the
rules it did not exercise, a gate latency assertion, an absolute timestamp origin check and a verify failure run
(`make verify-failure`, about 3.3 ms of simulated time and 30 to 50 s of wall time, run in CI because it is too
long for sign-off's bench runs). Each new check has a fault in sign-off's faults check. What stays open, each with
its reason, is in [signoff/pending](signoff/pending): counter wrap is not exercised, two mutants of the last draw
have no killing test (listed in the sign-off 04 and 05 records), the timestamp origin check leans on the bench's reading of
when a time set loads, and the workload run transmits minimum frames only, so it never preempts on transmit under load.

RTL freeze is declared at commit 550b191. Changes since, each with the report, review or failing test that gave
its reason in its commit: register stages for the placed-timing target (register reads, the host stream and its
room, credit and meter sums, the selection's head, the receive CRC start, the push and the merge's sender), fixed
selects in the merge and the stream filter, which the mutant check's netlist front end misread, the two gate
control fixes, and the gate latency assertion (verification only). For release 1.1, the clock gates of each unit
and the gates above the entry tables, each commit naming the power report of release 1.0 as its reason with the
unit's power before and after.

| Target (specification) | Measured on release 1.1 (layout run 22) | Where from |
|---|---|---|
| Clock 117.5 MHz (8.51 ns), func and shift, slow, typical and fast corners, 5% OCV | setup and hold met in both modes at every corner, worst setup +0.064 ns, worst hold +0.077 ns | sign-offs 10 and 11, slack |
| Placed WNS within 5% of the period (-0.43 ns), slow corner, func | -0.139 ns | layout run 22, place report |
| RGMII transmit lanes within ±0.3 ns of TXC at both corners | -211 to +125 ps slow, -84 to +56 ps fast (window -250 to +150 ps, with the common-path credit) | layout run 22, our lane check; views/rgmii_lanes.rst |
| RGMII receive lanes captured with positive setup and hold at both corners | at least +490 ps setup and +488 ps hold | layout run 22, our lane check |
| TXC duty cycle 45 to 55% | 49.4 to 51.0% slow, 49.7 to 50.4% fast | layout run 22, our target check |
| Skew among each port's launch or capture flops ≤ 150 ps, both modes | func: 117 ps slow, 48 ps fast; shift: 118 ps slow, 57 ps fast | layout run 22, our target check |
| clk_core skew ≤ 0.6 ns (SRAM clock pins included), both modes | 0.580 ns slow, 0.210 ns fast | layout run 22, our target check |
| clk_core insertion delay ≤ 2.7 ns, both modes | func: 2.651 ns slow, 1.035 ns fast; shift (from scan_clk): 2.693 ns slow, 1.054 ns fast | layout run 22, our target check |
| clk_bus balanced to clk_core within 0.2 ns (plan), anchored on the clk_core registers | inside the register range at both corners (-0.151 ns slow, -0.079 ns fast) | layout run 22, our target check |
| clk_bus delivered within 0.1 ns of clk_core (integration notes) | timed as inter-clock uncertainty both ways: setup +0.959 ns (slow), hold +0.281 ns (fast) | layout run 22, our flat timing ([runs/reset_trees_run22.rst](runs/reset_trees_run22.rst)) |
| Reset recovery, removal and capture bound at least +2.0 ns, slow corner, func | recovery at least +3.912 ns, removal at least +2.168 ns, capture bound at least +4.291 ns | layout run 22, `make check-reset-trees` |
| Scan capture timing (test_mode 1, scan_en 0, 40 ns) | worst setup +4.068 ns (slow), worst hold +0.061 ns (fast) | layout run 22, our capture check |
| SRAM read and input hold (review finding R19) | read at least +0.899 ns slow, input hold at least +0.174 ns fast, SRAM clocks 0.107 to 0.223 ns ahead of the register mean | layout run 22, SRAM slack report |
| Clock gate enables timed at every corner in both modes | worst setup +0.716 ns (slow, func), worst hold +0.207 ns (fast), 1,256 gates | layout run 22, `make report-gate-enables` |
| Clocks: built trees, slew, registers at ports near their mean (sign-off clocks), both modes | pass | sign-offs 10 and 11, clocks and electrical |
| Utilization 56% (the rule that sized the core) | 56.6% routed; the core keeps release 1.0's size | sign-offs 10 and 11, placement |
| Static IR drop ≤ 3% per rail, func workload | 0.077% (0.92 mV), fed where an assumed chip TopMetal2 grid of 200 um pitch crosses the TopMetal1 straps | sign-offs 10 and 11, ir |
| Static IR drop ≤ 3% per rail and power, shift workload | 52.2 mW over 1,000 shift cycles at 25 MHz (54.5 mW at release 1.0); IR drop 0.044% (0.52 mV) | make signoff-shift-power on layout run 22 |
| Power (workload run, typical corner), goal at most 68 mW | 51.43 mW (97.5 mW at release 1.0), of it 16.3 mW in the clock trees | sign-offs 10 and 11, power and goals |
| DRC (no waiver) and LVS | pass (main rules; density and extra rules not run) | sign-offs 10 and 11, drc, lvs |
| Line rate on both ports both ways (FIGURE line_rate_pct 100) | 100 in the workload run (goal passes) | sign-offs 10 and 11, bench and goals |
| Cells about 95,000 (planned size; sign-off ceiling 190,000) | 90,284 logic cells in the synthesized netlist, 25,835 registers | sign-offs 10 and 11, size |
| Die area at most 6.9 mm2 (goal) | 6.75 mm2 (3,068.16 x 2,199.96 um, release 1.0's outline) | sign-offs 10 and 11, goals |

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
| [doc/release_notes.rst](doc/release_notes.rst) | release 1.1 (power by group before and after, what changed and why) and release 1.0: views and their SHA-256 sums, figures at every corner and mode, open items, limitations |
| [views/](views/) | the committed hand-off views (LEF, Liberty, SDCs, scan description, lane tables) |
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the verify failure run, synthesis, floorplan and placement, the constraint, supply, macro and floorplan checks on the placed design, equivalence of the placed netlist with the RTL, sign-off's early checks and the self-tests of our own checks |
| `make sim` | every testbench run in Verilator |
| `make verify-failure` | the testbench's 802.3br verify failure run (about 3.3 ms of simulated time), outside sign-off's list of runs |
| `make model` | the two Murphi models of the 802.3br merge (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `eco` | the flow, one stage at a time, each saved as a database under `build/pnr/` |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, the SDC of each mode and the chip's around the model, scan description, lane tables, and SHA-256 sums of the large ones |
| `make views-commit` | copies the small views into `views/`, which sign-off's rebuilt check compares with fresh ones |
| `make check-lef check-model check-scan-description check-integration-tables` | our own checks of the views: the LEF against the DEF, the timing model in a chip-side wrapper against the lane tables, the scan description against the scan flush run, and the integration notes' pin and clock tables against fresh ones |
| `make check-model-ports` | every host stream and AXI4-Lite port by the model against flat timing at both corners: no optimism, and pessimism only up to the bounds in `scripts/checks/model_pessimism.txt` |
| `make signoff-extra-drc` | the kit's extra DRC rules on the final layout, which sign-off leaves out above 10,000 cells (`signoff/tsn_controller_extra_drc.toml`) |
| `make signoff THREADS=8` | the whole flow from a clean checkout to the ECO round's GDS and the views, then `signoff run` (`SIGNOFF_OPTIONS=--release` for a release run) and our own checks; the layout repeats exactly at 8 threads. Keep `SIGNOFF_JOBS` at its default of 8 on a 47 GB machine: at 12 the faults check's parallel bench compilations ran out of memory twice |
| `make signoff-shift-power` | sign-off's power and IR checks in shift mode, on a workload that shifts random data through every chain (`signoff/tsn_controller_shift.toml`) |
| `make equiv-release` | synthesizes release 1.0 from commit 3f7127b and proves our netlist against it register by register, clock gates taken as enables |
| `make check-outline` | the built abstract against release 1.0's: size, every pin's name, direction, layer and box, and the supply straps |
| `make power-groups`, `make power-stage POWER_STAGE=...` | sign-off's per-instance power table summed by group, unit and register word (`scripts/reports/power_groups.py`); sign-off's power check alone on another stage's database |
| `make report-gate-enables` | setup and hold of every clock gate's enable at both corners in both modes |
| `make check-reset-trees` | each reset domain's tree: levels, buffers, insertion delay, and the worst recovery, removal and capture-bound slack at the slow corner, which must keep 2.0 ns |
| `make report-reference-spread SIGNOFF_DIR=...` | the budgets' reference registers of a sign-off run's constraints against ours, timed on the layout with sign-off's parasitics; fails over the views' input margin |
| `make check-power-table` | the power table script on a small table and netlist against its expected output |
| `make check-targets check-lanes check-capture check-scan check-xprop` | our own checks of what sign-off does not measure: clock skew and insertion and port flop skew in func and shift, TXC duty cycle, per-lane RGMII tables, utilization, scan capture timing, the scan flush and the four-state reset run |

`build/` holds every result and is never committed. Each stage reruns when the content of its inputs changes.
