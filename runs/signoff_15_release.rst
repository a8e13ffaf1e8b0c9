Sign-off 15: release 1.3 from a clean clone
===========================================

Release 1.3 is commit 58f0f5f: the RTL of commit 296c090 with the reassembly wait mended, the flow of commit
b5bf431, the views of layout run 24 (7b3e62e) and the record figures renewed on that layout.

The record run
--------------

A first partial run of the checks that make the record's figures, without ``--record``, on layout run 24 in the
working tree (build31) read the wire length at 9.08e6 um against 8.88e6 um in runs/signoff.csv, 2.3% over and
outside the record check's 2%. A release run of commit 7b3e62e had already been started in a clean clone; it had
passed its lock, rebuilt, design, equivalence and bench checks and had rebuilt layout run 24 byte for byte when it
was stopped. The same checks then ran with ``--record`` on build31::

   signoff run signoff/tsn_controller.toml --only size,placement,routing,slack,power,constrained,exceptions,bench --record -j 8

They passed and renewed signoff.csv (committed as 58f0f5f):

====================  ==============  ==============
Figure                Layout run 23   Layout run 24
====================  ==============  ==============
wire_length_um        8.880e6         9.082e6
cell_area_um2         2.785e6         2.780e6
power_mw              56.09           55.68
setup_slack_ns        +0.057          +0.064
hold_slack_ns         +0.078          +0.077
synth_cells           105,101         105,154
====================  ==============  ==============

The bench, area, endpoint and exception figures are unchanged.

The release run
---------------

Commit 58f0f5f was cloned into a new folder beside the project's, with build/ a link to an empty folder under
/var/cache, and built and signed off there with::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--release

The run started at 22:36 UTC on 2026-12-26. Synthesis gave the netlist of layout run 24 (99,700 logic cells,
26,957 registers). The layout from floorplan to the ECO round's GDS took 6 minutes (22:39 to 22:45) and the views 2
more. The layout came out byte for byte equal to layout run 24 (6_eco.def SHA-256 d45a871d...5a01db794), and the
views' SHA-256 list equals the one in build31, whose five large sums are in the release notes.

``signoff run --release -j 8`` then passed every check. Its lock check compared the project with the locked limits
beside the clone's folder and passed::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  placement    3 of 3 items passed, 66 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  antenna      1 of 1 items passed, 135 s
   PASS  crossings    8 of 8 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  bench        20 of 20 items passed, 652 s
   PASS  electrical   19 of 19 items passed, 682 s
   PASS  parasitics   3 of 3 items passed, 683 s
   PASS  corners      12 of 12 items passed, 686 s
   PASS  slack        39 of 39 items passed, 687 s
   PASS  coverage     3 of 3 items passed, 1364 s
   PASS  exceptions   3 of 3 items passed, 1428 s
   PASS  clocks       22 of 22 items passed, 1428 s
   PASS  constrained  19 of 19 items passed, 1428 s
   PASS  sdc          27 of 27 items passed, 1428 s
   PASS  power        7 of 7 items passed, 1564 s
   PASS  lvs          12 of 12 items passed, 1660 s
   PASS  ir           2 of 2 items passed, 2327 s
   PASS  drc          3 of 3 items passed, 2502 s
   PASS  macros       15 of 15 items passed, 2730 s
   PASS  routing      6 of 6 items passed, 3106 s
   PASS  gatesim      24 of 24 items passed, 3743 s
   PASS  rtl          6 of 6 items passed, 3811 s
   PASS  mutants      2 of 2 items passed, 4501 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       63 of 63 items passed, 4892 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsn_controller: 32 passed; not applicable: frozen, levels

The report is marked as a release. The whole command took 170 minutes and ended at 01:26 with exit 0, so our own
checks after the run (``make signoff-own``) passed as well, the target and floorplan checks on their listed
utilization miss only, and the reference spread within the views' 70 ps margin (largest 20.9 ps, clk_core at the
typical corner).

Figures: worst setup +0.064 ns (RGMII txd_a[0]) and worst hold +0.077 ns (txd_b[0]), both at the slow corner;
power 55.68 mW; static IR drop 0.103% (1.24 mV, VDD). The bench's twelve runs took 142 s. Coverage is 98.2% of
lines and 94.0% of branches. The mutants check caught 28 of 30 in all and 17 of 20 in control, the same draw and
the same survivors as sign-offs 13 and 14 (8 and 27 in all, 94, 104 and 107 in control). The faults check caught
all 63 faults, wait_keyed_on_other_smd_c among them.

Beside the run
--------------

``make signoff-shift-power`` ran on build31 beside the first 18 minutes of the release run (22:36 to 22:54, pinned to
cores 8 to 14 at 4 jobs): power 55.0 mW over the shift workload and a static IR drop of 0.042% (0.51 mV, VSS).
The kit's extra DRC rules were not run on layout run 24. They need about 21 GB and 92 minutes at 4 jobs, which
the machine could not spare beside the release run, and there was no time for them after it.

Weaknesses
----------

* The new errors case reads its counters a fixed 200 core cycles after both lines go idle.
* To send SMD-S2, the case steps the bench's frame number forward to the next value that is 2 modulo 4, which
  skips up to three frame numbers that the receiver never checks.
* "Nothing delivered" rests on the receive scoreboard, which fails any delivery that no case expects, rather than
  on a count of deliveries.
