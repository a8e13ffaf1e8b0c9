Sizing: cell counts and QUEUE_DEPTH
===================================

The plan estimates the block at about 31,000 cells and lets QUEUE_DEPTH (4 to
12 descriptors per queue) bring the count nearest that. Counts are from
synthesis at the slow corner with the func constraints. "Logic cells" leave
out buffers and tie cells, which is how the size limit counts them; the area
includes the nine SRAMs (1.153 mm2).

First synthesis
---------------

The first synthesis of the whole RTL, at the planned QUEUE_DEPTH of 8, gave
130,818 cells (commit 9a234da records it). QUEUE_DEPTH was then set to 4, the
bottom of its range, and every unit was cut for area without cutting function.

Depth sweep
-----------

The sweep ran on the RTL of commit e86caf4, one synthesis per depth.

===========  =======  =======  ===========  =========  ==========
QUEUE_DEPTH  Cells    Buffers  Logic cells  Registers  Area (um2)
===========  =======  =======  ===========  =========  ==========
4            108,358  5,183    103,173      26,452     3,221,218
8            114,810  6,257    108,551      28,116     3,345,460
12           121,180  7,510    113,668      29,780     3,477,441
===========  =======  =======  ===========  =========  ==========

Each step of four descriptors costs about 5,400 logic cells, so depth 4 comes
nearest the estimate and still misses it by more than three times. The
registers alone are about 25,000.

Counts of the netlists that were laid out
-----------------------------------------

=========================  =======  ===========  =========  ==========
Netlist, QUEUE_DEPTH 4     Cells    Logic cells  Registers  Area (um2)
=========================  =======  ===========  =========  ==========
550b191 (RTL freeze)       95,558   91,363       24,891     3,046,503
d8d6a76 (timing fixes)     98,206   92,892       25,843     3,109,849
=========================  =======  ===========  =========  ==========

The register stages that the placed-timing target needed (register reads,
host stream, credit sums, meter sums and the selection's head) added 952
registers and 1,529 logic cells. That count stood 108 cells under the size limit of the time (93,000 logic cells,
1.5 times a ceiling of 62,000 set at twice the first estimate). The
specification has since corrected the planned size to about 95,000 cells, with
the ceiling at 190,000, and added a die-area goal of 6.9 mm2, which the
3,069 x 2,200 um die meets (sign-off --only lock,size,placement,bench,goals on
the layout of commit cee4df9: 92,883 of 190,000 cells, die 6.75 mm2).
