Reset trees, layout run 22
==========================

On layout run 21 the five reset domains reached their 25,776 reset pins through
buffer chains that repair had built on its own. The core reset ran through up
to 44 buffers, and its release arrived 0.43 to 7.19 ns after the bypass mux at
the slow corner. That left +0.168 ns of recovery and +0.150 ns on the capture
bound of 8.51 ns from rst_core_n, and the removal of every domain was under
1.3 ns. The ECO round had to leave the trees alone, because repair on the
extracted wires had pushed the core recovery out by 2.9 ns on an earlier
trial.

Layout run 22 builds each tree as a stage of its own. Its figures come from
``make check-reset-trees`` (func at the slow and fast corners, capture at the
slow corner) on the 6_eco layout of run 22, and the run 21 figures from the same
target on the run 21 layout.

What the stage builds
---------------------

``flow/reset_trees.tcl`` runs in the place stage, after global placement and
the scan stitch and before any repair. For each domain it:

1. removes any buffer that synthesis put behind the bypass mux,
2. moves the bypass mux and the flop that drives it to the centre of the
   domain's reset pins (pushed out of macros and their halo),
3. clusters the pins by recursive bisection into groups of at most 8 (the
   kit's fanout limit), puts a buffer at each group's centre, and clusters the
   buffers the same way, level by level, until one buffer is left,
4. sizes each buffer for its pins and a star estimate of its wire, taking the
   smallest of buf_2, buf_4, buf_8 and buf_16 whose bound (a tenth of the
   cell's own load limit) covers the load,
5. puts two sg13g2_dlygate4sd3_1 between the mux and the top buffer, and
6. marks the tree's nets and the delay cells dont_touch.

Repair and the ECO round may resize the buffers but never restructure a tree.
The ECO round now only confirms that the marked nets are in the database. It
no longer has to exempt the reset nets itself, since the marks come with the
trees.

Results
-------

Slow corner, func, from the bypass mux output. Recovery and removal are the
worst at the flops' reset pins, and the capture bound is the slack on the
8.51 ns bound from the reset port in capture.

==========  ======  ======  ==================  ================  ========  =======  =======
Domain      Run     Levels  Insertion (ns)      Buffers           Recovery  Removal  Capture
==========  ======  ======  ==================  ================  ========  =======  =======
core        21      44      0.427 to 7.188      4,751             +0.168    +0.780   +0.150
core        22      7       2.253 to 3.144      3,582 + 2 delay   +3.912    +2.575   +4.291
bus         21      15      0.304 to 3.106      26                +12.210   +1.223   +4.380
bus         22      5       1.643 to 1.973      15 + 2 delay      +12.917   +2.885   +5.555
tx          21      18      0.000 to 3.465      39                +18.403   +0.638   +4.426
tx          22      5       1.866 to 2.375      21 + 2 delay      +16.672   +2.406   +5.018
rxa         21      8       0.199 to 1.709      43                +17.806   +0.955   +6.157
rxa         22      5       1.607 to 1.901      36 + 2 delay      +17.257   +2.168   +5.826
rxb         21      22      0.163 to 3.893      60                +17.974   +0.956   +4.089
rxb         22      5       1.624 to 1.937      36 + 2 delay      +17.151   +2.234   +5.768
==========  ======  ======  ==================  ================  ========  =======  =======

Levels count every cell from the mux to the pins, the two delay cells
included. At the fast corner the run 22 trees take 0.68 to 1.30 ns and keep at
least +0.861 ns of removal. Each root now sits within 17 um of its pins'
centre, where run 21's sat up to 900 um away. The core tree has 3,112 buf_2
leaves, 396 buf_8, 61 buf_16, 9 buf_4 and 4 buf_1 (repair made four leaves
smaller). The release read by logic that is not a reset pin (one NAND gate in
the core domain) has +3.786 ns of setup at the slow corner.

The delay cells buy removal with recovery. Without them (trial T1 below) the
removal was 1.1 to 1.5 ns in four domains, while the core's recovery had 4.9 ns.
Two delay cells, about 1.2 ns at the slow corner, put every domain above 2 ns
on both checks.

Clock targets
-------------

On run 22, ``make check-targets`` gives a clk_core insertion delay of 2.651 ns
(func) and 2.693 ns (shift, from scan_clk) at the slow corner, 1.035 and
1.054 ns at the fast corner, and a skew of 0.580 ns slow and 0.210 ns fast
with the SRAM clock pins, which lead the register mean by 0.107 to 0.223 ns.
The SRAM reads keep at least +0.899 ns of setup at the slow corner and the
SRAM inputs at least +0.174 ns of hold at the fast corner
(``scripts/reports/sram_slacks.tcl``). The clock gate enables keep at least
+0.716 ns of setup (slow, func) and +0.207 ns of hold (fast) over all 1,256
gates (``make report-gate-enables``).

clk_bus against clk_core, timed by our flat session on run 22 (scripts/reports/bus_phase.tcl, both corners,
the constraints' 0.1 ns offset allowed both ways): the worst setup is core to bus at +0.959 ns (slow corner) and the
worst hold is core to bus at +0.281 ns (fast corner). The integration notes' clock table takes these figures from
this record.

Trials
------

The trials ran the committed flow of their time from the place stage in their
own build folders, 8 threads, on the netlist of release 1.1 (commit 53504b0).

===  ====================================================  =====================================================
#    Change                                                Result
===  ====================================================  =====================================================
T1   trees, no delay cells, bounds a fifth of each         timing met; removal +1.14 to +1.79 ns; route-stage
     cell's load limit                                     repair warned of up to 24 tree nets that switching
                                                           neighbours could flip
T2   two delay cells at each root                          ECO: setup -0.518 ns; two transmit SRAM clocks took
                                                           taps 2.1 and 2.2 mm away and came out 0.39 and
                                                           0.41 ns ahead with 0.5 ns edges, and hold repair
                                                           put 6.8 ns of delay cells on their addresses
T3   SRAM taps within 1.6 mm, bounds a tenth               timing met; repair had swapped the delay cells of
                                                           three domains for buffers: removal +1.42 ns (tx)
T4   delay cells dont_touch                                all reset margins over 2.1 ns; clk_core insertion
                                                           2.726 ns and skew 0.633 ns at the slow corner
T5   ECO round strengthens the late branch's buffers       ECO timing 2.689 ns, extracted 2.720 ns: the
     and may move its gate to an earlier tap               rerouted nets lost the gain; no tap within 150 um
T6   tree builder's skew bound 0.25 instead of 0.3 ns      the same tree to the picosecond
T7   clk_core port straight to its mux                     insertion 2.615 ns, skew 0.555 ns; sign-off found a
                                                           leaf driving 9 (two SRAM taps) and rst_rxa_n's
                                                           first flop on the port without a buffer
T8   port buffers kept, SRAM taps leave fanout room        ECO reroute of a strengthened leaf: 2.866 ns
T9   late-branch strengthening in the route stage          insertion 2.651 ns; skew 0.661 ns, one receive
                                                           SRAM 0.305 ns ahead with no tap within 80 um
22   ECO taps within 200 um (run 22)                       insertion 2.651 ns (func), 2.693 ns (shift), skew
                                                           0.580 ns, SRAM clocks 0.107 to 0.223 ns ahead
===  ====================================================  =====================================================

T5's ECO steps were dropped for T9's, since the ECO round routes every net of a
resized cell again. T6 was made in a separate folder and changed nothing, so
the bound stays at 0.3 ns.

Open
----

The global-route estimates read the clk_core tree about 0.5 ns later than the
extraction and the gated branches about twice as spread, so the route-stage
step strengthens every buffer that helps rather than stopping at a bound. The
skew of 0.580 ns (SRAM clock pins included) is 20 ps inside its target and
depends on the ECO round's SRAM taps, which work from extracted arrivals but
are judged only after the final extraction.

The router's repair still reports tree nets whose neighbours' switching could
flip them on global-route estimates (8 to 11 nets at the route stage, none at
the ECO round on extracted wires). No limit asks for this, and sign-off does
not check it, but a reset net that glitches is a real hazard, so the figure is
kept here. The delay cells and the tree's buffers do not change the shift or
capture behaviour, since the resets are held high there.
