Sign-off 13: release bars on layout run 23
==========================================

Sign-off 13 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--release`` in the working tree at commit
9da1ce4, on the build of sign-off 12 (layout run 23). It started at 12:32 UTC on 2026-12-26 on 8 cores, with
testbench simulations of at most 4 threads beside it on other cores. Nothing was rebuilt: the inputs of every
stage had the same content as in sign-off 12, whose build had made the netlist, the layout and the views. The
commits since sign-off 12 changed the testbench (the short-piece case on both ports), one fault entry, records and
documents. Before the run, ``make sim SIM_JOBS=8`` passed all twelve runs in 107 s.

Checks, in the order they ended (seconds from the start of the check)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  antenna      1 of 1 items passed, 140 s
   PASS  crossings    8 of 8 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 652 s
   PASS  parasitics   3 of 3 items passed, 807 s
   PASS  electrical   19 of 19 items passed, 807 s
   PASS  corners      12 of 12 items passed, 811 s
   PASS  slack        39 of 39 items passed, 812 s
   PASS  bench        20 of 20 items passed, 1470 s
   PASS  power        7 of 7 items passed, 1536 s
   PASS  coverage     3 of 3 items passed, 1571 s
   PASS  lvs          12 of 12 items passed, 1677 s
   PASS  clocks       22 of 22 items passed, 2080 s
   PASS  exceptions   3 of 3 items passed, 2080 s
   PASS  constrained  19 of 19 items passed, 2081 s
   PASS  sdc          27 of 27 items passed, 2081 s
   PASS  drc          3 of 3 items passed, 2196 s
   PASS  macros       15 of 15 items passed, 2341 s
   PASS  ir           2 of 2 items passed, 2610 s
   PASS  routing      6 of 6 items passed, 2929 s
   PASS  gatesim      24 of 24 items passed, 3401 s
   PASS  rtl          6 of 6 items passed, 3470 s
   PASS  mutants      2 of 2 items passed, 4118 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       61 of 61 items passed, 4086 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsn_controller: 32 passed; not applicable: frozen, levels

The report is marked as a release (``"release": true``). It ended at 14:49, and our own checks after it (``make
signoff-own``) all passed by 14:53, the target check on its listed utilization miss only.

Verdict
-------

Layout run 23 is signed off in both modes at every corner. The faults check caught all 61 faults, among them
scan_description_length with its corrected expected words, the nine faults of the mends and the three of the
views. The record check found every figure within 2% of runs/signoff.csv, which sign-off 12 wrote on the same
layout; the figures are in fact equal.

=================  ========  ========  ========
Worst slack (ns)   slow      typical   fast
=================  ========  ========  ========
setup, func        +0.057    +0.087    +0.109
hold, func         +0.078    +0.144    +0.090
setup, shift       +4.036    +5.641    +6.556
hold, shift        +0.342    +0.197    +0.090
=================  ========  ========  ========

The worst setup is txd_b[1] and the worst hold txd_a[2], both RGMII transmit lanes at the slow corner. Power with
the workload is 56.09 mW at the typical corner, and the static IR drop 1.02 mV (0.085%) on VDD and 1.00 mV on VSS.

Notes of the run
----------------

* Bench: the twelve runs took 142 s in all, against sign-off's guidance of 40 s.
* Coverage: 98.2% of lines and 94.0% of branches.
* Mutants: 28 of 30 caught in all (survivors 8 and 27) and 17 of 20 in control (survivors 94, 104 and 107), with
  two proved equivalent and three set aside by rule. Control 93, a survivor of sign-off 12, is caught by the
  short-piece case on both ports, and the mutant that hung the bench in sign-off 12 is caught. The survivors keep
  their arguments in runs/bench_survivors.rst and signoff/pending.
* DRC ran the kit's main rules; the extra rules and density were not run.

What was not run
----------------

The run was made in the working tree, not in a clean clone, so it rebuilt nothing. The selection run's
last-boundary sweep on both ports and the boundary_at_two_bytes fault (commit faf6257) came after it.
