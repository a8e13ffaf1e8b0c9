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
