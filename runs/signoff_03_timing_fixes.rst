Sign-off 03: the layout of the timing-fixed netlist
===================================================

``signoff run signoff/tsn_controller.toml -j 8`` on the ECO layout of run 16
(netlist of commit d8d6a76, flow of commit 0b74c96), with the configuration
and bench of commit b60778f. The run took about 19 minutes. An earlier whole
run on the first ECO round of the same layout was stopped after it had shown
the macro clock slew failure that commit 0b74c96 fixes; its other results are
not used here.

Every layout and timing check passes: slack in both modes at slow, typical
and fast (worst setup +0.033 ns, worst hold +0.076 ns), DRC, LVS, routing,
antenna, grid, IR drop (0.097%), power (92.5 mW in the workload run),
electrical, clocks, equivalence, crossings, structure, constraints and
macros. The size check counts 92,883 logic cells against its ceiling of
93,000.

The four failing checks all come from one bench run. test=timestamps could
not place an SFD in the cycle of a seconds wrap: its six attempts put the
stamps one core cycle before or after the wrap (8.999999995, 10.000000012,
11.999999995 and 13.000000012 s), so its "stamp in the wrap cycle" check had
nothing to judge and failed. The stamps themselves are consistent. The bench,
coverage and gate-level runs fail on that run, and the mutant check stops
before drawing any mutant because the run fails with no mutant on. The
targeting is being reworked in the bench; those checks are run again after
it lands.

Excerpt of the run's output::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  placement    3 of 3 items passed, 88 s
   PASS  antenna      1 of 1 items passed, 123 s
   FAIL  bench        17 of 18 items passed, 123 s
   PASS  grid         7 of 7 items passed, 125 s
   ERROR coverage     1 of 2 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  crossings    8 of 8 items passed, 146 s
   PASS  parasitics   3 of 3 items passed, 239 s
   PASS  electrical   19 of 19 items passed, 239 s
   PASS  corners      12 of 12 items passed, 242 s
   PASS  slack        39 of 39 items passed, 244 s
   PASS  clocks       22 of 22 items passed, 526 s
   PASS  constrained  19 of 19 items passed, 526 s
   PASS  exceptions   3 of 3 items passed, 526 s
   PASS  sdc          27 of 27 items passed, 526 s
   PASS  power        7 of 7 items passed, 548 s
   OPEN  mutants      0 of 1 items passed, 617 s
   PASS  macros       15 of 15 items passed, 638 s
   PASS  lvs          12 of 12 items passed, 820 s
   FAIL  gatesim      18 of 20 items passed, 912 s
   PASS  drc          3 of 3 items passed, 915 s
   PASS  routing      6 of 6 items passed, 980 s
   PASS  ir           2 of 2 items passed, 1016 s
   PASS  rtl          6 of 6 items passed, 1104 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tsn_controller (not signed off): 25 passed; failed: bench, coverage, gatesim; open: mutants, record; not applicable: frozen, rebuilt, levels, faults
   figures: setup_slack_ns=0.033312 hold_slack_ns=0.075545 power_mw=92.485 synth_cells=98197

Bench, coverage, gate-level runs and mutants after the bench changes
--------------------------------------------------------------------

With the rollover SFD placed by clk_core phase (commit 8075e31) and the
bench's new checks for the mutant survivors (commits d35fa6e to b114990),
``signoff run --only bench,coverage,gatesim,mutants`` on the same layout and
netlist passes bench (18 of 18), coverage and gatesim (20 of 20, synthesized
and final netlists, from three seeds and all-ones). The workload run prints
``FIGURE line_rate_pct 100.00``.

The mutant draw stays open. In the CI run of commit e7fa7d1 it caught 22 of
30 in all (85% needed) and passed control; a run on the bench branch before
the merge caught 23 of 30 and 15 of 20. The survivors of the CI run, with
the test each needs:

==========================================================  =====================================================
Survivor                                                    Test that should catch it
==========================================================  =====================================================
gate_control best[6] stuck at 0 in the window compare       two windows per class differing in bit 6 and a frame
                                                            that fits only the longer one
tx_queues queue 1 entry 2 never reset                       probably not observable (read only after a write)
time_unit seconds_plus[47] inverted                         a time set near the top of the 48-bit seconds
mac_merge_rx port B start fragment never matched            preemptable fragments received on port B, checked
mac_tx packet_sent early                                    a counter read in the cycles before the frame ends
rgmii_rx port B start on an odd end                         a one-nibble packet on port B, once the documents
                                                            say what it counts
stream table read during a write                            table writes while lookups are in flight
tx clock mux select stuck in test mode                      a shift-mode run that checks txc follows scan_clk
host_ingress word count bit 9 inverted                      frames at and just over MAX_SDU, checked for drop
mac_rx port B no packet error on a cut                      a receive cut (not a flush) on port B
RX link table entry 5 written without link_write            long preemptable receives interleaved with express
rx_writer job popped while the walker is busy               back-to-back multi-block drops, free blocks checked
stream_filter IPV slot not loaded                           back-to-back IPV frames in every slot
verify attempt count not incremented                        the verify failure run (at least 1 ms, not run)
==========================================================  =====================================================

Excerpt of that run's output (pending reason left out)::

   PASS  bench        18 of 18 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  gatesim      20 of 20 items passed, 318 s
   OPEN  mutants      1 of 2 items passed, 749 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside); see
         build/signoff/tsn_controller/mutants/mutants.csv
   SIGNOFF PARTIAL tsn_controller (not signed off): 3 passed; open: mutants; not run: lock, design, size,
         equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc,
         lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels,
         goals, faults, record
