Sign-off 06: release 1.0 from a clean clone
===========================================

Release 1.0 was signed off from a clean clone of commit 3f7127b under
/var/cache, with an empty build folder::

    make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_OPTIONS=--release

The first run rebuilt everything from committed files in 67 minutes of wall time:
synthesis 4 minutes, the layout from floorplan to the ECO round's views 7
minutes, the views and ``signoff run --release`` 55 minutes, and our own
checks. The layout came out byte for byte equal to layout run 20, and the five
large views have the SHA-256 sums of the release notes. Every check passed but
faults, which stopped with "No space left on device": each of the 45 fault
copies holds the 182 MB DEF and the other files that the view checks' faults
need, and the disk was full of older run folders. Those were deleted (95 GB
free), and ``make signoff`` was run again in the same clone, where synthesis
and layout were up to date, so it went straight to the views, sign-off and our
own checks.

Second run, SIGNOFF PASS with the release bars, 1 h 49 min at -j 10 (the faults check alone took 57 minutes)::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  slack        39 of 39 items passed, 594 s
   PASS  drc          3 of 3 items passed, 1919 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 2593 s
   PASS  ir           2 of 2 items passed, 2608 s
   PASS  mutants      2 of 2 items passed, 3031 s
   PASS  faults       45 of 45 items passed, 3419 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsn_controller: 31 passed; not applicable: lock, frozen, levels

Its report marks the run as a release. Our own checks that ``make signoff``
runs after it (targets, lanes, capture, scan flush, four-state reset run, LEF,
timing model, scan description and integration tables) all passed, and make
exited 0. The mutant draw caught 27 of 30 in all again, with the same
survivors as sign-off 05.

Sign-off ran from the clone's folder, where no locked limits lie beside it, so
its lock check printed N/A (no locked limits beside the clone). ``signoff run
--only lock`` in the project's own checkout passed (2 of 2) on a tree whose
locked files equal those of commit 3f7127b.

The new checks of this release are rebuilt (the nine committed views equal to
fresh ones) and four faults of the view checks (a moved LEF pin, a model lane
arc 20 ps slow, a chain one flop short in the scan description and a stale pin
table), 45 faults in all. The figures equal sign-off 05's: setup +0.065 ns and
hold +0.079 ns (slow corner, transmit lanes), power 97.5 mW, IR drop 0.097%,
98,154 cells and 6.75 mm².

The kit's extra DRC rules, left out of the release above 10,000 cells, were
run apart on the same layout and found no marker (runs/extra_drc_release_1_0.rst).
