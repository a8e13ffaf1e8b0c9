Sign-offs 08 to 10: whole runs with --record on layout run 22
==============================================================

Three whole runs of ``signoff run --record`` were started on layout run 22 (release 1.1 with the planned reset
trees). Only the third reached its verdict.

* Sign-off 08, at ``-j 12`` in the working tree, passed every check up to goals, mutants included, and was killed
  by the kernel's out-of-memory handler in its faults check, while the views and the model checks ran beside it
  on the same machine (47 GB). Its timing folders were complete, and its constraints served the reference
  register measurement of runs/model_reference_run21.rst. runs/signoff.csv was not renewed.
* Sign-off 09, ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record`` on commit b226215, had passed
  every check up to goals (mutants in 3,073 s) when the machine was shut down during its faults check. Its output
  folder was lost with the machine's cache, so this record has nothing of it but that.
* Sign-off 10 is the same command on the same commit, with nothing else running, after a rebuild from committed
  files into an empty build folder: synthesis and layout gave layout run 22 again byte for byte (6_eco.def
  SHA-256 a587bf7c...0ff82, 6_eco.v 17aacf20...0c59, equal to the release notes' netlist sum).

Sign-off 10
-----------

Started 09:13 and ended 11:21 UTC on 2026-12-25, on 8 cores (``-j 8``), with the documents' edits of this record
uncommitted beside it. The command that ``make signoff`` ran::

   signoff run signoff/tsn_controller.toml --record -j 8 --out build/signoff/tsn_controller

Its checks, in the order they ended (seconds from the start of the check)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  antenna      1 of 1 items passed, 143 s
   PASS  placement    3 of 3 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  grid         7 of 7 items passed, 348 s
   PASS  crossings    8 of 8 items passed, 468 s
   PASS  parasitics   3 of 3 items passed, 1150 s
   PASS  electrical   19 of 19 items passed, 1150 s
   PASS  power        7 of 7 items passed, 1156 s
   PASS  corners      12 of 12 items passed, 1156 s
   PASS  slack        39 of 39 items passed, 1157 s
   PASS  coverage     3 of 3 items passed, 1160 s
   PASS  lvs          12 of 12 items passed, 1375 s
   PASS  drc          3 of 3 items passed, 1452 s
   PASS  bench        20 of 20 items passed, 1678 s
   PASS  exceptions   3 of 3 items passed, 1773 s
   PASS  clocks       22 of 22 items passed, 1773 s
   PASS  constrained  19 of 19 items passed, 1774 s
   PASS  sdc          27 of 27 items passed, 1774 s
   PASS  routing      6 of 6 items passed, 2478 s
   PASS  macros       15 of 15 items passed, 2657 s
   PASS  ir           2 of 2 items passed, 2813 s
   PASS  gatesim      24 of 24 items passed, 3059 s
   PASS  rtl          6 of 6 items passed, 3184 s
   PASS  mutants      2 of 2 items passed, 3859 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       49 of 49 items passed, 3761 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsn_controller: 31 passed; not applicable: frozen, levels, record

runs/signoff.csv was renewed by it and committed as 4ea199b: power 53.01 to 51.43 mW, setup slack +0.066 to
+0.064 ns, hold slack +0.080 to +0.077 ns, cell area 2.621 to 2.604 mm², wire length 8.53 to 8.44 m (the
earlier figures are sign-off 07's partial --record run on the layout before run 21's last ECO fix).

Figures from its report
-----------------------

======================================  ==========  ==========  ==========
Worst slack, ns                         slow        typical     fast
======================================  ==========  ==========  ==========
setup, func                             +0.064      +0.091      +0.112
hold, func                              +0.077      +0.144      +0.109
recovery, func                          +3.960      +5.553      +6.446
removal, func                           +2.189      +1.339      +0.880
setup, shift                            +4.092      +5.704      +6.578
hold, shift                             +0.343      +0.198      +0.109
======================================  ==========  ==========  ==========

The worst func setup and hold are the RGMII transmit outputs of port B (txd_b[1] setup, txd_b[0] hold), as in
release 1.0. The worst recovery is the core reset at the port A receive buffer's read data, the worst removal the
port A receive reset at its FIFO, both on the planned trees.

* Power 51.426 mW at the typical corner on the workload run (clock 16.55, sequential 31.70, combinational 2.72,
  SRAMs 0.45 mW, as sign-off groups them); IR drop 0.071% on VDD and 0.077% (0.92 mV) on VSS.
* Utilization 56.6%, 125,009 placed cells, 0 router violations, 0 DRC markers (main rules; sign-off leaves the
  kit's extra rules and density out above 10,000 cells).
* Bench: the runs took 108 s in all in this run (sign-off's note: over 40 s makes gatesim and mutants slow).
* Coverage: 98.3% of lines and 94.1% of branches.
* Mutants: 28 of 30 (93.3%) in all and 16 of 20 (80.0%) in control. Survivors 8 and 27 (all) and 93, 103, 106
  and 107 (control), the same as in sign-off 09 and each argued in runs/bench_survivors.rst.
* Faults: 49 of 49 caught.

Our own checks after it (``make signoff``'s second part) all passed: clock targets, lanes, capture, reset trees
(at least +2.000 ns), scan description against the flush run, the four-state reset run, LEF against DEF, the
outline against release 1.0's abstract, the timing model's lanes and ports, the reference spread at 70 ps, the
power table and the integration tables.
