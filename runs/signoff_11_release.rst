Sign-off 11: release 1.1 from a clean clone
===========================================

Release 1.1 is commit 4ea199b. It was cloned into a new folder under /var/cache, with build/ a link to an empty
folder there, and built and signed off there with::

   make signoff THREADS=8 CHECK_CPUS=0-7 SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--release

First run (-j 12)
-----------------

Synthesis took 4 minutes (11:31 to 11:35 UTC on 2026-12-25) and the layout from floorplan to the ECO round's views
8 minutes (to 11:43). The layout came out byte for byte equal to layout run 22 (6_eco.def SHA-256
a587bf7c...0ff82), the five large views have the SHA-256 sums of the release notes, and the small views equal
the committed ones in views/.

``signoff run --release -j 12`` then passed every check up to goals, mutants included::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  placement    3 of 3 items passed, 65 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  crossings    8 of 8 items passed, 280 s
   PASS  electrical   19 of 19 items passed, 489 s
   PASS  parasitics   3 of 3 items passed, 493 s
   PASS  corners      12 of 12 items passed, 503 s
   PASS  slack        39 of 39 items passed, 505 s
   PASS  bench        20 of 20 items passed, 646 s
   PASS  macros       15 of 15 items passed, 866 s
   PASS  coverage     3 of 3 items passed, 909 s
   PASS  exceptions   3 of 3 items passed, 1026 s
   PASS  clocks       22 of 22 items passed, 1026 s
   PASS  constrained  19 of 19 items passed, 1027 s
   PASS  sdc          27 of 27 items passed, 1027 s
   PASS  lvs          12 of 12 items passed, 1564 s
   PASS  power        7 of 7 items passed, 1807 s
   PASS  drc          3 of 3 items passed, 1907 s
   PASS  routing      6 of 6 items passed, 2060 s
   PASS  gatesim      24 of 24 items passed, 2262 s
   PASS  ir           2 of 2 items passed, 2402 s
   PASS  rtl          6 of 6 items passed, 2538 s
   PASS  mutants      2 of 2 items passed, 2753 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s

In the faults check the kernel's out-of-memory handler killed sign-off's main process (about 10 GB) at about
12:36, while twelve compilations of fault copies of the bench ran beside it (about 3.2 GB each, 38 GB together)
and nothing else ran on the machine. Sign-off 08 had ended the same way at -j 12. The run gave no verdict. Our own
checks, which ``make signoff`` runs after sign-off whatever its status, all passed: clock targets, lanes, capture,
reset trees (at least +2.000 ns), scan, the four-state reset run, LEF, outline, model lanes and ports, the
reference spread at 70 ps, the power table and the integration tables.

The mutant draw and its survivors equal sign-off 10's: 28 of 30 and 16 of 20 in control; survivors 8 and 27, and
93, 103, 106 and 107 in control. The bench's runs took 134 s in all at -j 12 (108 s at -j 8 in sign-off 10).

Lock
----

Sign-off ran from the clone's folder, where no locked limits lie beside it, so its lock check printed N/A (left out
of the excerpts below and above), as in sign-off 06. ``signoff run --only lock`` in the project's own checkout, whose
signoff/ folder equals that of 4ea199b, passed (2 of 2), and so did sign-off 10's lock check there.

Second run (-j 8)
-----------------

``make signoff`` was started again in the same clone at -j 8 (``SIGNOFF_JOBS=8``), where synthesis, layout and
views were up to date, so it went straight to sign-off; at -j 8 the fault compilations would take about 26 GB by the
same measure. It ran from 13:33 to about 15:39 UTC and ended in SIGNOFF PASS with the release bars::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 112 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  crossings    8 of 8 items passed, 392 s
   PASS  parasitics   3 of 3 items passed, 667 s
   PASS  electrical   19 of 19 items passed, 668 s
   PASS  corners      12 of 12 items passed, 672 s
   PASS  slack        39 of 39 items passed, 672 s
   PASS  bench        20 of 20 items passed, 1085 s
   PASS  lvs          12 of 12 items passed, 1264 s
   PASS  coverage     3 of 3 items passed, 1327 s
   PASS  drc          3 of 3 items passed, 1538 s
   PASS  power        7 of 7 items passed, 1729 s
   PASS  clocks       22 of 22 items passed, 2134 s
   PASS  constrained  19 of 19 items passed, 2135 s
   PASS  exceptions   3 of 3 items passed, 2135 s
   PASS  sdc          27 of 27 items passed, 2135 s
   PASS  routing      6 of 6 items passed, 2254 s
   PASS  macros       15 of 15 items passed, 2351 s
   PASS  ir           2 of 2 items passed, 2468 s
   PASS  gatesim      24 of 24 items passed, 2716 s
   PASS  rtl          6 of 6 items passed, 2856 s
   PASS  mutants      2 of 2 items passed, 3418 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       49 of 49 items passed, 3302 s
   PASS  record       19 of 19 items passed, 0 s
   PASS die size: LEF 3068.16 x 2199.96, DEF 3068.16 x 2199.96 um
   SIGNOFF PASS tsn_controller: 31 passed; not applicable: lock, frozen, levels

Every figure of its report equals sign-off 10's (power 51.426 mW, setup +0.0637 ns, hold +0.0766 ns, IR drop
0.077%, mutants 93.3% and 80.0%, the per-corner slacks of the release notes) except the bench's wall time, 114 s
here. The record check compared the figures with runs/signoff.csv of 4ea199b (19 of 19). Our own checks after it
all passed again, as in the first run.
