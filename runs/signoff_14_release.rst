Sign-off 14: release 1.2 from a clean clone
===========================================

Release 1.2 is commit e0701a4: the design that sign-off 13 signed off in the working tree, with the selection
run's last-boundary sweep on both ports and the boundary_at_two_bytes fault in sign-off's faults list (commit
faf6257) and the renewed mutant survivors row. It was cloned into a new folder beside the project's, with build/
a link to an empty folder under /var/cache, and built and signed off there with::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--release

Synthesis took 4 minutes (14:54 to 14:58 UTC on 2026-12-26) and gave the netlist of layout run 23 (105,110 cells,
99,957 logic cells, 26,957 registers). The layout from floorplan to the ECO round's GDS took 6 minutes and the
views 2 more (to 15:06). The layout came out byte for byte equal to layout run 23 (6_eco.def SHA-256
e375f2d5...32f48f8b), and the five large views have the SHA-256 sums of the release notes.

``signoff run --release -j 8`` then passed every check. Its lock check compared the project with the locked limits
beside the clone's folder and passed::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  antenna      1 of 1 items passed, 138 s
   PASS  crossings    8 of 8 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  parasitics   3 of 3 items passed, 636 s
   PASS  electrical   19 of 19 items passed, 637 s
   PASS  corners      12 of 12 items passed, 682 s
   PASS  slack        39 of 39 items passed, 689 s
   PASS  bench        20 of 20 items passed, 838 s
   PASS  constrained  19 of 19 items passed, 1588 s
   PASS  clocks       22 of 22 items passed, 1588 s
   PASS  exceptions   3 of 3 items passed, 1588 s
   PASS  sdc          27 of 27 items passed, 1589 s
   PASS  lvs          12 of 12 items passed, 1692 s
   PASS  drc          3 of 3 items passed, 1744 s
   PASS  coverage     3 of 3 items passed, 1764 s
   PASS  power        7 of 7 items passed, 1871 s
   PASS  macros       15 of 15 items passed, 2530 s
   PASS  ir           2 of 2 items passed, 2801 s
   PASS  routing      6 of 6 items passed, 2958 s
   PASS  gatesim      24 of 24 items passed, 3536 s
   PASS  rtl          6 of 6 items passed, 3567 s
   PASS  mutants      2 of 2 items passed, 4249 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       62 of 62 items passed, 5034 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsn_controller: 32 passed; not applicable: frozen, levels

The report is marked as a release. The run ended at 17:41, and our own checks after it (``make signoff-own``) all
passed by 17:44, the target check on its listed utilization miss only. Its figures equal those of sign-offs 12 and 13 (worst
setup +0.057 ns and hold +0.078 ns, both RGMII transmit lanes at the slow corner; power 56.09 mW; IR drop
0.085%). The bench's twelve runs took 145 s. Coverage is 98.2% of lines and 94.0% of branches. The mutants
check caught 28 of 30 in all and 17 of 20 in control, the same survivors as sign-off 13 (8 and 27 in all, 94, 104
and 107 in control), so the longer last-boundary sweep killed no further mutant of this draw. The faults check
caught all 62 faults, boundary_at_two_bytes among them.

Beside the run
--------------

A run of the kit's extra DRC rules on layout run 23 (``make signoff-extra-drc`` at 4 jobs, in the working tree)
was started beside this one at 15:06. At 15:27 the machine ran out of memory and the kernel stopped one of its
DRC processes, which had been set to be the first to go; it was then stopped by hand, and sign-off 14 lost
nothing. Layout run 23 has not been run with the extra rules. The faults check's benches and the extra rules
together need more than the machine's 47 GB.
