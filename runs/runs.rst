Layout runs
===========

Every run that decided something, in order. The netlist is the one of the
named commit, or of the time given where none was committed. Setup and hold
are the slow-corner setup and the worst hold of the last stage reached, from
the flow's own extraction at the end of that stage. Sign-off is ``signoff run --only
slack,electrical,clocks``. Cell area counts standard cells without fill;
utilization adds the SRAMs (1.153 mm2) over the core. Each record says what
failed and what went unchecked.

==  ==================  ===========  ==========  ========  ======  =========  ===  ========  =====  =======================  =========
#   Netlist             Reached      Setup (ns)  TNS (ns)  Hold    Overflow   DRC  Cells     Util.  Sign-off                 Flow
==  ==================  ===========  ==========  ========  ======  =========  ===  ========  =====  =======================  =========
01  about 04:20         route        -0.105      -0.979    0.000   0          0    2.86 fp   60.1   not run                  not kept
02  1da8a75             global rt.   -0.136      -22.8     0.000   44         --   2.26 fp   52.5   not run                  on 1da8a75
03  1da8a75             finish       -0.066      -0.577    0.000   0          0    2.51      56.4   fail (3 checks)          on 1da8a75
04  1da8a75             finish       0.000       0.000     -0.101  0          0    2.53      56.6   pass                     on 1da8a75
05  1da8a75             route        -0.241      -0.394    0.000   0          0    2.54      56.8   not run                  on 1da8a75
06  1da8a75             finish       0.000       0.000     -0.047  0          0    2.52      56.5   fail (3 checks)          on 1da8a75
07  1da8a75             finish       -0.083      -0.083    -0.034  0          0    2.53      56.6   not run                  on 1da8a75
08  1da8a75             eco          0.000       0.000     0.000   0          0    2.53      56.7   fail (clock slew)        on 1da8a75
09  1da8a75             eco          0.000       0.000     -0.001  0          0    2.53      56.6   fail (bus port skew)     34ba3b6+
10  1da8a75             eco          0.000       0.000     -0.009  0          0    2.53      56.6   pass                     c9e9b4a
11  c9e9b4a             eco          -0.015      -0.090    -0.044  0          0    2.52      56.6   fail (shift, bus skew)   c9e9b4a
12  c9e9b4a             eco          -0.027      -0.079    0.000   0          0    2.53      56.7   not run                  c9e9b4a+
13  550b191             eco          0.000       0.000     0.000   0          0    2.53      56.7   fail (one load)          c9e9b4a+
14  550b191             eco          0.000       0.000     0.000   0          0    2.53      56.7   pass (stale pending)     60ef06a
15  550b191             eco          0.000       0.000     0.000   0          0    2.52      58.1   not run                  5987653
16  d8d6a76             eco          -0.005      -0.005    0.000   0          0    2.62      56.9   whole run, sign-off 03   0b74c96
17  570983d             tree         --          --        --      --         --   --        --     not run                  not kept
18  570983d             eco          0.000       0.000     0.000   0          0    2.59      56.4   fail (2 checks)          f81522a
19  570983d             eco          0.000       0.000     0.000   0          0    --        --     fail (2 checks)          9dd6698
20  570983d             eco          0.000       0.000     0.000   0          0    2.64      57.1   whole run, sign-off 04   6896957
21  53504b0             eco          0.000       0.000     0.000   0          0    2.62      56.9   whole run, sign-off 07   e21d037
22  53504b0             eco          0.000       0.000     0.000   0          0    2.60      56.6   whole runs 08 and 09     fc24ffd
23  2e0d509             eco          0.000       0.000     0.000   0          0    2.78      59.3   whole runs 12 to 14      b226215
24  296c090             eco          0.000       0.000     0.000   0          0    2.78      59.3   whole run, sign-off 15   b5bf431
==  ==================  ===========  ==========  ========  ======  =========  ===  ========  =====  =======================  =========

"fp" marks a cell area taken at the floorplan, after the scan swap. Run 01's
utilization of 60.1% was measured after routing in its own folder. Runs 02 to
08 ran on uncommitted states of the flow on top of commit 1da8a75, and a "+"
marks a run whose flow had changes beyond the named commit, which the next
commit holds. Run 16 was the committed flow on the netlist of commit d8d6a76.
Run 16's setup figure is the flow's own
extraction; sign-off's slack check passes on the same layout (+0.033 ns).
Run 17 ran an uncommitted flow (core mux between the two clock pins) that was
dropped after the tree stage. Runs 18 to 20 take the netlist of the gate_control
fixes; run 19's utilization was not measured. Run 20's ECO layout is the one
handed off, and its setup figure is the flow's own extraction.

Records
-------

* 01_first_routed.rst
* 02_grid_overflow.rst
* 03_first_signoff.rst
* 04_both_modes.rst
* 05_via_columns.rst
* 06_scan_lead.rst
* 07_sram_taps.rst
* 08_eco_round.rst
* 09_committed_flow.rst
* 10_bus_scan_balance.rst
* 11_current_rtl.rst
* 12_mux_inputs.rst
* 13_single_mux.rst
* 14_final.rst
* 15_timing_driven.rst
* 16_timing_fixes.rst
* 17_scan_clock_feed.rst (runs 17 to 20)
* rgmii_lanes_run20.rst
* model_ports_run20.rst (the timing model at the host stream and AXI4-Lite ports)
* checks_shift_capture.rst (our own checks in shift and capture on run 16's layout)
* rgmii_lanes_d8d6a76_credit.rst
* sizing.rst
* 23_mended_rtl.rst (layout run 23)
* signoff_12_record.rst (sign-off 12, layout run 23)
* signoff_13_release.rst (sign-off 13, layout run 23)
* signoff_14_release.rst (sign-off 14, release 1.2, layout run 23)
* 24_wait_key.rst (layout run 24)
* signoff_15_release.rst (sign-off 15, release 1.3, layout run 24, and the record run before it)

Whole sign-off runs
-------------------

==  =========================  ================  ===============  ==============  ==================================
#   Layout                     Checks passed     Setup (ns)       Hold (ns)       Record
==  =========================  ================  ===============  ==============  ==================================
01  finish of 1da8a75 netlist  14                -3.543 (shift)   -1.350 (shift)  signoff_01_first_whole.rst
02  6_eco built from 550b191   18 (+3 stale)     +0.029           +0.109          signoff_02_final_layout.rst
03  6_eco built from d8d6a76   25                +0.033           +0.076          signoff_03_timing_fixes.rst
04  6_eco of layout run 20     30, then 31 PASS  +0.065           +0.079          signoff_04_final.rst
05  6_eco of layout run 20     31 PASS, release  +0.065           +0.079          signoff_05_release.rst
06  clean clone of 3f7127b     31 PASS, release  +0.065           +0.079          signoff_06_release.rst
07  6_eco of layout run 21     30, FAIL (2)      +0.066           +0.080          signoff_07_release.rst
08  6_eco of layout run 22     no verdict, OOM                                    signoff_08_10_record.rst
09  6_eco of layout run 22     no verdict, stop                                   signoff_08_10_record.rst
10  6_eco of layout run 22     31 PASS, record   +0.064           +0.077          signoff_08_10_record.rst
11  clean clone of 4ea199b     31 PASS, release  +0.064           +0.077          signoff_11_release.rst
12  6_eco of layout run 23     30, FAIL faults   +0.057           +0.078          signoff_12_record.rst
13  6_eco of layout run 23     32 PASS, release  +0.057           +0.078          signoff_13_release.rst
14  clean clone of e0701a4     32 PASS, release  +0.057           +0.078          signoff_14_release.rst
15  clean clone of 58f0f5f     32 PASS, release  +0.064           +0.077          signoff_15_release.rst
==  =========================  ================  ===============  ==============  ==================================

The per-lane RGMII tables of the second are in rgmii_lanes_550b191.rst, those of
the third in rgmii_lanes_d8d6a76.rst, those of the fourth in
rgmii_lanes_run20.rst. Sign-off 04 is four whole runs on one layout: the first,
with --record, failed only its record check on a stale pending row, the second
and third gave no verdict (memory, end of session), and the fourth, on commit
334317a, gave SIGNOFF PASS. Sign-off 05 is the same layout with the transmit
count cases in the bench: a whole run on faffe66 and the release run on
e1cda55, both SIGNOFF PASS. Sign-off 06 is release 1.0: make signoff with
--release in a clean clone of commit 3f7127b, which rebuilt layout run 20 byte
for byte. The views of that release and the kit's extra DRC rules are in
views_release_1_0.rst and extra_drc_release_1_0.rst.

Layout run 21 is release 1.1, the power recovery: the netlist of the RTL with its clock gates (commit 53504b0)
through the flow of commit e21d037, with the core of release 1.0. Its trials and the power by group and unit are
in power_1_1.rst, the analysis of release 1.0 in power_1_0.rst and the clock tree variants in
clock_tree_power.rst. Sign-off 07 is its whole run with --release in the working tree at commit 02e33df.

Layout run 22 is release 1.1 with planned reset trees: the same netlist through the flow of commit fc24ffd, whose
place stage builds each reset domain's tree and whose clock tree, route and ECO stages were mended for the clock
targets on the new placement. Its trials are in reset_trees_run22.rst, and the bench cases for the survivors of
sign-off 07's mutant draw in bench_survivors.rst.

Layout run 23 is the RTL of commit 2e0d509, with transmission selection, gate control and two receive faults
mended, through the flow of commit b226215, which is release 1.1's flow with the views' 70 ps reference margin; its
record is 23_mended_rtl.rst. Its utilization of 59.3% misses the 56% target, listed in signoff/pending.

Sign-offs 08 to 10 are whole runs with --record on layout run 22. The first two ended before their verdict (the
machine's memory, then its shutdown); sign-off 10, on commit b226215, gave SIGNOFF PASS and renewed signoff.csv,
committed as 4ea199b, the release commit of release 1.1. Sign-off 11 is release 1.1: make signoff with --release in
a clean clone of 4ea199b; its first run ran out of memory at -j 12 in faults, and its second, at -j 8 in the same
clone, gave SIGNOFF PASS.
Sign-off 12 is a whole run with --record on layout run 23 at commit b7abb70. It failed one entry of its
faults check, whose expected words named layout run 22's scan chain length, and renewed signoff.csv.
Sign-off 13 is make signoff with --release in the working tree at commit 9da1ce4, on the same build. It gave
SIGNOFF PASS with 32 checks and figures equal to signoff.csv. Sign-off 14 is release 1.2: make signoff with
--release in a clean clone of e0701a4, which rebuilt layout run 23 byte for byte and gave SIGNOFF PASS with 62
faults caught.

Layout run 24 is the RTL of commit 296c090, with the reassembly wait of the receive merge mended, through the flow
of commit b5bf431: run 23's flow with the ECO round's table kept, the route stage's late clock step at a spread of
0.15 ns that passes over exhausted leaves, and the ECO round's SRAM clock slew aimed at 0.30 ns. Its record, with
the four trials before it, is 24_wait_key.rst. Its utilization of 59.3% misses the 56% target, listed in
signoff/pending.

Sign-off 15 is release 1.3. Before it, the checks that make the record's figures ran with --record on layout run
24 in the working tree at commit 7b3e62e (size, placement, routing, slack, power, constrained, exceptions and
bench), since the wire length had grown by 2.3%, and renewed signoff.csv, committed as 58f0f5f. Sign-off 15 is
make signoff with --release in a clean clone of 58f0f5f, which rebuilt layout run 24 byte for byte. A first
start of the same run on 7b3e62e was stopped in its bench check once the partial run had shown the wire length.
