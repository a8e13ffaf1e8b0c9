# tsn_controller

`tsn_controller` is the two-port TSN end-station Ethernet controller of a zone-controller SoC, built as one flat
block in IHP SG13G2 at 117.5 MHz. Each port has a 100 Mb/s RGMII MAC with IEEE 802.3br frame preemption, eight
traffic-class queues under an 802.1Qbv gate control list and four 802.1Qav credit-based shapers. Shared logic
adds 802.1Qci stream filtering with 16 flow meters, an 802.1AS time unit with SFD timestamps and a PI servo,
32-bit AXI4-Stream host streams and an AXI4-Lite configuration port. Nine SRAM macros hold the frame buffers,
the gate lists and the stream table.

![Routed layout](doc/layout.png)

## Status

The working tree holds release 1.3, commit 58f0f5f: release 1.2 with the receive merge's reassembly wait
mended, laid out again as layout run 24 ([runs/24_wait_key.rst](runs/24_wait_key.rst)). It is **signed off**.
`make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--release` in a clean clone of 58f0f5f rebuilt layout
run 24 byte for byte and gave **SIGNOFF PASS** with 32 checks (sign-off 15,
[runs/signoff_15_release.rst](runs/signoff_15_release.rst)): timing in both modes at every corner, DRC, LVS, IR,
power, bench, coverage, gatesim, mutants (28 of 30 caught in all, 17 of 20 in control), all 63 faults, goals and the record. The record's figures in
[runs/signoff.csv](runs/signoff.csv) were renewed on layout run 24 by `signoff run --only
size,placement,routing,slack,power,constrained,exceptions,bench --record`, since the wire length had grown by 2.3%.
The commits after 58f0f5f add records and documents only.

The mend: after a reassembly error the preemptable receive context waits for the next SMD-S keyed on the frame
that was in progress, or on the SMD-C's own frame when none was. Before, an SMD-C of another frame in the middle
of a frame keyed the wait on its own number, so the next SMD-C of the discarded frame counted a second
RX_ASSEMBLY_ERRORS. The errors run sends that case on both ports and failed on release 1.2; the reference model
follows, and the planted fault `wait_keyed_on_other_smd_c` restores the old keying. The specification, the
interface's RX_ASSEMBLY_ERRORS row and the model's decisions state the same rule.

The new layout also mends the flow. The ECO round's SRAM clock step no longer overwrites the round's table of
cells, which had made one trial route every net again; the route stage's late clock step takes a tighter spread
and passes over leaves it cannot improve, which brought clk_core insertion under 2.7 ns again; and the ECO round
aims the SRAM clock slew at 0.30 ns, which keeps its hold repair off the macro inputs' setup paths. The ECO round
stays a stage of the flow (`flow/eco.tcl`, `flow/eco_edits.tcl`), written as rules that find their objects by
query, so no ECO script or metal patch of an earlier layout is left out of the new one.

What stays open:

* Utilization is 59.3% routed (56.6% placed) against the specification's 56%, because the mends of release 1.2
  added about 9,700 cells (99,700 logic cells now) and the core keeps release 1.0's outline and pins; 56% would
  take the die over its 6.9 mm2 goal. The target and floorplan checks pass on this listed miss only.
* The planted fault `short_piece_rereads` is outside sign-off's faults list, because it is caught only by the
  gate latency assertion, which stops the simulator.
* A frame already taken when the time of day steps forward can still cross its gate's close.
* The ECO round's hold repair reads hold misses at SRAM inputs that our timer does not see on the same edits
  (up to 0.96 ns on layout run 24); the round ends clean, but the cause is not known.
* The rest of [signoff/pending](signoff/pending), each with its reason, and the release notes' open items.

Release 1.2 is commit e0701a4, signed off by sign-off 14 on layout run 23
([runs/signoff_14_release.rst](runs/signoff_14_release.rst)); its mends of transmission selection, gate control
and two receive faults are listed in the release notes. Release 1.1 is commit 4ea199b: a whole run with
`--record` on layout run 22 (sign-off 10, [runs/signoff_08_10_record.rst](runs/signoff_08_10_record.rst)) and
`make signoff THREADS=8 SIGNOFF_OPTIONS=--release` from a clean clone of that commit (sign-off 11,
[runs/signoff_11_release.rst](runs/signoff_11_release.rst)) both ended in **SIGNOFF PASS**. It recovered the power
of release 1.0 (51.43 mW against 97.5 mW) with clock gates and a buf_2 clock tree, and planned each reset
domain's tree ([runs/power_1_1.rst](runs/power_1_1.rst), [runs/reset_trees_run22.rst](runs/reset_trees_run22.rst));
its netlist is proved equal to release 1.0's register by register, clock gates taken as enables (`make
equiv-release`, not run on the mended netlists, whose function differs by design). Release 1.0 is commit 3f7127b,
signed off by sign-offs 04 to 06 on layout run 20. The repository keeps no tags, so releases are named by commit.

RTL freeze is declared at commit 550b191. Changes since, each with the report, review or failing test that gave
its reason in its commit: register stages for the placed-timing target, fixed selects that the mutant check's
netlist front end misread, two gate control fixes and the gate latency assertion (release 1.0); the clock gates
of each unit and the gates above the entry tables, each naming the power report of release 1.0 (release 1.1);
the mends of release 1.2, each naming the bench case that failed, with the disable fix named from a reading of the
keep-ready path; and the reassembly wait of release 1.3, naming the errors run's case that failed.

| Target (specification) | Measured on layout run 24 | Where from |
|---|---|---|
| Clock 117.5 MHz (8.51 ns), func and shift, slow, typical and fast corners, 5% OCV | setup and hold met in both modes at every corner, worst setup +0.064 ns (slow, RGMII txd_a), worst hold +0.077 ns (slow, txd_b) | sign-off 15, slack |
| Placed WNS within 5% of the period (-0.43 ns), slow corner, func | -0.128 ns | layout run 24, place report |
| RGMII transmit lanes within ±0.3 ns of TXC at both corners | -211 to +125 ps slow, -84 to +56 ps fast (window -250 to +150 ps, with the common-path credit) | layout run 24, our lane check; views/rgmii_lanes.rst |
| RGMII receive lanes captured with positive setup and hold at both corners | at least +600 ps setup and +524 ps hold | layout run 24, our lane check |
| TXC duty cycle 45 to 55% | 49.5 to 50.9% slow, 49.8 to 50.4% fast | layout run 24, our target check |
| Skew among each port's launch or capture flops ≤ 150 ps, both modes | func: 128 ps slow, 53 ps fast; shift: 139 ps slow, 64 ps fast | layout run 24, our target check |
| clk_core skew ≤ 0.6 ns (SRAM clock pins included), both modes | 0.456 ns slow, 0.179 ns fast | layout run 24, our target check |
| clk_core insertion delay ≤ 2.7 ns, both modes | func: 2.634 ns slow, 1.036 ns fast; shift (from scan_clk): 2.680 ns slow, 1.057 ns fast | layout run 24, our target check |
| clk_bus balanced to clk_core within 0.2 ns (plan), anchored on the clk_core registers | inside the register range at the slow corner (-0.019 ns), 0.042 ns past it at the fast corner | layout run 24, our target check |
| clk_bus delivered within 0.1 ns of clk_core (integration notes) | timed as inter-clock uncertainty both ways: setup +0.947 ns (slow), hold +0.346 ns (fast) | layout run 24, our flat timing ([runs/24_wait_key.rst](runs/24_wait_key.rst)) |
| Reset recovery, removal and capture bound at least +2.0 ns, slow corner, func | recovery at least +3.880 ns, removal at least +2.178 ns, capture bound at least +4.161 ns | layout run 24, `make check-reset-trees` |
| Scan capture timing (test_mode 1, scan_en 0, 40 ns) | worst setup +4.161 ns (slow), worst hold +0.092 ns (fast) | layout run 24, our capture check |
| SRAM read and input hold (review finding R19) | read at least +0.928 ns slow, input hold at least +0.164 ns fast, SRAM clocks 0.088 to 0.266 ns ahead of the register mean | layout run 24, SRAM slack report |
| Clock gate enables timed at every corner in both modes | worst setup +0.849 ns (slow, func), worst hold +0.220 ns (fast), 1,262 gates | layout run 24, `make report-gate-enables` |
| Clocks: built trees, slew, registers at ports near their mean (sign-off clocks), both modes | pass | sign-off 15, clocks and electrical |
| Utilization 56% (the rule that sized the core) | **missed**: 59.3% routed (56.6% placed) in release 1.0's core, listed in [signoff/pending](signoff/pending) | layout run 24, our target check |
| Static IR drop ≤ 3% per rail, func workload | 0.103% (1.24 mV), fed where an assumed chip TopMetal2 grid of 200 um pitch crosses the TopMetal1 straps | sign-off 15, ir |
| Static IR drop ≤ 3% per rail and power, shift workload | 55.0 mW over 1,000 shift cycles at 25 MHz; IR drop 0.042% (0.51 mV) | make signoff-shift-power on layout run 24 |
| Power (workload run, typical corner), goal at most 68 mW | 55.68 mW (56.09 mW at release 1.2) | sign-off 15, power and goals |
| DRC (no waiver) and LVS | pass (main rules; density and extra rules not run) | sign-off 15, drc, lvs |
| Line rate on both ports both ways (FIGURE line_rate_pct 100) | 100 in the workload run (goal passes) | sign-off 15, bench and goals |
| Cells about 95,000 (planned size; sign-off ceiling 190,000) | 99,700 logic cells in the synthesized netlist, 26,957 registers | synthesis; sign-off 15, size |
| Die area at most 6.9 mm2 (goal) | 6.75 mm2 (3,068.16 x 2,199.96 um, release 1.0's outline) | sign-off 15, goals |

The planned size is about 95,000 cells. The first estimate of about 31,000 did not hold for the specified
function (the registers alone come to about 25,000), and the specification's size was corrected to the
synthesized count at QUEUE_DEPTH 4, with sign-off's ceiling at twice it (190,000 cells). The mends of release 1.2
brought the netlist to 99,957 logic cells and release 1.3 has 99,700, over the planned size and well under the ceiling. QUEUE_DEPTH stays at
the bottom of its range (4), and nothing is cut or padded for the count; [runs/sizing.rst](runs/sizing.rst) has the
counts. The die, 3,069 x 2,200 um (6.75 mm2), lies inside the specification's die-area goal of 6.9 mm2.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the block's specification: clocks, modes, resets, units, memories, budgets, floorplan, grid, test |
| [doc/interface.rst](doc/interface.rst) | ports, frame formats, register map, ordering and reset behaviour, as verified |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings of the plan, their fixes and what covers them |
| [doc/release_notes.rst](doc/release_notes.rst) | release 1.3 (the reassembly wait), release 1.2 (the mends), release 1.1 (power by group before and after, what changed and why) and release 1.0: views and their SHA-256 sums, figures at every corner and mode, open items, limitations |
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
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, the SDC of each mode at each corner and the chip's around the model at the slow and fast corners, all standing alone with the reference registers and lane credits resolved, scan description, lane tables, and SHA-256 sums of the large ones |
| `make views-commit` | copies the small views into `views/`, which sign-off's rebuilt check compares with fresh ones, and removes any file there that is no longer a view |
| `make integration-tables-commit` | copies the fresh pin, clock and reference register tables into `doc/generated` |
| `make check-lef check-model check-scan-description check-integration-tables` | our own checks of the views: the LEF against the DEF, the timing model in a chip-side wrapper under the delivered chip-side constraints against the lane tables' setup and hold slack, with no credit taken off, the scan description against the scan flush run, and the integration notes' pin, clock and reference register tables against fresh ones |
| `make check-view-constraints` | every views SDC stands alone, and each mode's file of each corner, read alone on the views' netlist, gives the timer the same constraints as the project's own |
| `make check-model-ports` | every host stream and AXI4-Lite port by the model under the chip-side constraints against flat timing under the views' functional constraints at both corners: no optimism, and pessimism only up to the bounds in `scripts/checks/model_pessimism.txt` |
| `make signoff-extra-drc` | the kit's extra DRC rules on the final layout, which sign-off leaves out above 10,000 cells (`signoff/tsn_controller_extra_drc.toml`) |
| `make signoff THREADS=8` | the whole flow from a clean checkout to the ECO round's GDS and the views, then `signoff run` (`SIGNOFF_OPTIONS=--release` for a release run) and our own checks; the layout repeats exactly at 8 threads. Keep `SIGNOFF_JOBS` at its default of 8 on a 47 GB machine: at 12 the faults check's parallel bench compilations ran out of memory twice |
| `make signoff-shift-power` | sign-off's power and IR checks in shift mode, on a workload that shifts random data through every chain (`signoff/tsn_controller_shift.toml`) |
| `make equiv-release` | synthesizes release 1.0 from commit 3f7127b and proves our netlist against it register by register, clock gates taken as enables; it passed on release 1.1's netlist, and is not run on the mended one, whose function differs by design |
| `make check-outline` | the built abstract against release 1.0's: size, every pin's name, direction, layer and box, and the supply straps |
| `make power-groups`, `make power-stage POWER_STAGE=...` | sign-off's per-instance power table summed by group, unit and register word (`scripts/reports/power_groups.py`); sign-off's power check alone on another stage's database |
| `make report-gate-enables` | setup and hold of every clock gate's enable at both corners in both modes |
| `make check-reset-trees` | each reset domain's tree: levels, buffers, insertion delay, and the worst recovery, removal and capture-bound slack at the slow corner, which must keep 2.0 ns |
| `make report-reference-spread SIGNOFF_DIR=...` | the budgets' reference registers of a sign-off run's constraints against ours, timed on the layout with sign-off's parasitics; fails over the views' input margin |
| `make check-power-table` | the power table script on a small table and netlist against its expected output |
| `make check-targets check-lanes check-capture check-scan check-xprop` | our own checks of what sign-off does not measure: clock skew and insertion and port flop skew in func and shift, TXC duty cycle, per-lane RGMII tables, utilization (a listed miss in `scripts/checks/target_misses.txt`), scan capture timing, the scan flush and the four-state reset run |

`build/` holds every result and is never committed. Each stage reruns when the content of its inputs changes.
