Clock tree power for release 1.1
================================

Release 1.0 spends 34.4 mW of its 97.5 mW (workload, typical corner) in the
clock buffers. Most of it is in the leaves: 3,106 buf_8 leaf buffers took
25.6 mW on the placement estimate, of which 14.3 mW is their own internal
power, more than the 11.3 mW that charges their wires and the register clock
pins. A leaf of up to eight register pins (2.75 fF each) is a light load, so
we build the leaves from buf_2 and let the tree builder size the upper levels
from buf_8 and buf_16 as before. The smaller leaf inputs (2.5 fF against 8.0
fF) let the upper levels shrink as well.

These runs took the release placement (``2_place.odb`` of the release build)
through the clock tree stage of this branch, one setting changed at a time.
Power comes from ``scripts/reports/clock_power.tcl`` on each stage's database
with the workload activity of sign-off's power check, and the tree structure
from ``scripts/reports/clock_tree.tcl``.

The release tree
----------------

From ``clock_tree.tcl`` on the release ``3_cts.odb``, clk_core:

.. code-block:: text

   sinks 25116 (registers 25101, macros 15), tree cells 4513, gates 1002
   register levels: 10:4123 11:20978
   leaf buffers 3571 by size: buf_8:2829 buf_16:742
     sinks per leaf: 1:3 2:20 3:57 4:170 5:535 6:295 7:196 8:2295
     leaf net span um mean 90.3, median 70.1, max 1531.3, total 322536
   gates by level: 7:5 8:73 9:382 10:520 11:22
     cells from gate to its registers (deepest): 0:23 1:725 2:207 3:47
     registers per gate mean 14.1, median 8.0, max 152.0
     gate to its registers um (mean per gate) mean 54.2, median 36.1, max 477.1

The root is a chain of three buf_16 below the core clock mux, and the tree is
11 levels deep at the registers. The gates sit one to three levels above the
registers they drive, most of them with one buffer between (725 of 1,002), and
23 drive their registers directly. Below a gate the tree toggles only as often
as the gate opens, so the 14,145 gated registers and their buffers cost little.
The power that counts is in the leaves of the 11,690 registers clocked every
cycle and in the levels above the gates.

Power method
------------

``clock_power.tcl`` reads the typical libraries, the layout and the
functional constraints, and estimates the wires from the placement (or reads a
SPEF). Each tree buffer takes the workload activity of the nearest port, clock
mux or clock gate above it, because the names of tree buffers change from one
tree to the next. On the release tree:

=======================  ===================  ==================
Parasitics               Tree builder's buffers  Clock gates
=======================  ===================  ==================
sign-off, routed         34.38 mW (4,662)     1.94 mW
``3_cts``, estimate      35.83 mW             2.14 mW
``6_eco``, own typ SPEF  34.88 mW             2.15 mW
=======================  ===================  ==================

The estimate reads 1.45 mW (4%) over sign-off, and the routed figure from our
own typical extraction 0.5 mW over it. Figures below are estimates unless
marked routed.

Variants
--------

Each variant changes the leaf buffer (``-sink_clustering_buffer``), the
cluster diameter (``-sink_clustering_max_diameter``) or the slew aim
(``-max_slew``). Latency is the mean clk_core register arrival at the slow
corner after the stage, spread is the tree builder's own reading of the
register arrivals at the slow corner over all scenes (CTS-0928). Every
variant ended the stage with setup and hold met in all four scenes.

==========  ======  =========  =========  ==========  ======  ==========  ===========  ==========
Variant     Leaf    Diameter   Slew aim   Buffers mW  Leaves  Sinks/leaf  Latency ns   Spread ps
==========  ======  =========  =========  ==========  ======  ==========  ===========  ==========
release     buf_8   none       92.5 ps    35.83       3,571   7.0         2.419        450.7
leaf4       buf_4   100 um     92.5 ps    28.64       5,315   4.7         2.648        473.8
leaf2       buf_2   100 um     92.5 ps    27.51       5,727   4.4         2.419        485.0
leaf4s      buf_4   100 um     150 ps     27.37       5,035   4.9         2.490        449.1
leaf2s      buf_2   100 um     150 ps     25.73       5,452   4.6         2.337        512.9
leaf2d60    buf_2   60 um      92.5 ps    29.54       7,421   3.4         2.456        455.7
leaf2d200   buf_2   200 um     92.5 ps    25.42       5,522   4.5         2.566        470.5
==========  ======  =========  =========  ==========  ======  ==========  ===========  ==========

Leaves of buf_2 or buf_4 cut the tree's power by a fifth or more. The slew aim
of 92.5 ps binds the small leaves, so the builder fills its clusters to 4 or 5
sinks rather than 8, and a narrower diameter (60 um) split them further and
gave back most of the gain. Lifting the aim to 150 ps saved another 1.8 mW
with buf_2 leaves, but widened the register spread by 28 ps over leaf2,
already 34 ps over the release.

Routed checks
-------------

Three trees were taken through the route stage, and our target check read
them with our own slow and fast extraction of ``4_route`` (the release row is
its ``5_final``, which adds only fill). Power is from ``clock_power.tcl`` with
our own typical extraction of the same database, and for the release from its
``6_eco``. The route stage met setup and hold in all four scenes on both new
trees.

=====================================  ===========  ===========  ===========
Figure (slow corner unless named)      Release 1.0  leaf2        leaf4s
=====================================  ===========  ===========  ===========
Tree builder's buffers, routed, typ    34.88 mW     26.77 mW     26.59 mW
All clock buffers, routed, typ         35.23 mW     27.04 mW     26.96 mW
clk_core skew, func and shift          0.463 ns     0.549 ns     0.579 ns
clk_core skew, fast                    0.184 ns     0.232 ns     not read
clk_core insertion, func               2.351 ns     2.471 ns     2.515 ns
clk_core insertion, shift              2.270 ns     2.392 ns     2.434 ns
clk_core insertion, fast, func         0.953 ns     0.992 ns     not read
Port launch or capture spread, worst   136 ps       130 ps       126 ps
Own target check                       PASS         PASS         PASS
=====================================  ===========  ===========  ===========

The targets are 0.6 ns of skew, 2.7 ns of insertion and 150 ps of port
spread. The tree builder's estimate of the register spread did not rank the
variants as the routed skew did (leaf4s read 449 ps there and came out
slowest). We chose leaf2, which saves 8.1 mW on the routed typical figure
(23% of the tree) and keeps 51 ps of skew and 0.23 ns of insertion in hand.
leaf4s saves 0.2 mW more, but leaves only 21 ps of skew for the clock gates
that are still to come, which the builder balances against the free branches
only coarsely.

The tree stage run again from the committed settings, with no override,
wrote the same netlist and DEF as the leaf2 run (equal SHA-256 sums).

Open points
-----------

* Neither tree went through the finish and ECO stages, and sign-off's checks
  (electrical, clocks, slack, power) were not run on them. The ECO stage
  upsizes a tree buffer whose slowest clock pin is over 0.18 ns. At the slow
  corner 12 register clock pins of the routed leaf2 tree were over that, worst
  0.274 ns, against 11 (worst 0.514 ns) on the release ``5_final`` and 15 on
  leaf4s, so a few buf_2 leaves will grow there.
* leaf2d200 (buf_2, 200 um), the cheapest tree on the estimate at 25.4 mW,
  was routed too and failed our target check: the port launch spread in shift
  at the slow corner came out 155 ps on port a and 156 ps on port b, over the
  150 ps limit (skew 0.554 ns, insertion 2.540 ns, setup and hold met). Its
  routed power was not read. leaf2s (buf_2, 150 ps aim, 25.7 mW) was not
  routed.
* The clock gates were left where placement put them. The tree builder's
  options give no control over their places, and moving them beside their
  registers was not tried.
* The estimates and our extraction are not sign-off's extraction. Sign-off's
  power check should be run on the next whole layout.
