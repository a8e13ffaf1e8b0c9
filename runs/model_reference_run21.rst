Reference registers of the port budgets, layout run 21
======================================================

The block's constraints count the host stream budgets from one clk_core register clock pin and the AXI4-Lite
budgets from one clk_bus pin (``set_input_delay`` and ``set_output_delay`` with the words that
``at_mean_arrival`` returns, in the func constraints). That procedure comes with sign-off's SDC procedures. It
takes the rising-edge registers of the clock, leaving out macros and clock gates, and picks the one whose midway
arrival (between early and late) lies nearest the mean of them all, ties going by name. It ranks them by whatever
timing the session has when it reads the constraints. Our flat session reads its constraints before its
parasitics, so its pick sees no wires. Sign-off reads its own extraction first. The views add 30 ps to every host
stream and AXI4-Lite input check to cover the gap, a figure sized on layout run 20. Here we time it on layout
run 21 (the 6_eco layout of release 1.1) against sign-off 07's own output.

Method
------

``make report-reference-spread`` reads the pin of each clock from sign-off's written constraints
(``effective.sdc``) at each corner in func mode, and gets ours by running the flat session's own pick on the same
layout. It then times both pins in one session a corner on the 6_eco database with sign-off's parasitics of that
corner. Sign-off reads the flow platform's cell libraries (revision 0.1.3), and our flat session reads the kit's
(0.1.4), so every corner is timed once with each. Sign-off's own midway latencies (its ``sta.tsv``) are read as a
cross-check. The run took 45 s on two cores::

   make report-reference-spread SIGNOFF_DIR=<sign-off 07 output>/tsn_controller \
     LAYOUT=build/pnr/6_eco.odb CHECK_CPUS=12-13 THREADS=2

Our picks agree with ``make check-model-ports`` at slow and fast (rerun on this branch, 856 port slacks, PASS).
That check has no typical corner, so the typical pick is the same rule run here with the kit's typical libraries.

========  ======  ======================================================  ======================================================
Corner    Clock   Ours                                                    Sign-off 07
========  ======  ======================================================  ======================================================
slow      core    u_port_a.u_counters.g_value[13].stored[11]              u_register_file.g_rw[148].g_byte[0].g_lane.lane[2]
slow      bus     u_axil_slave.s_axil_rdata[0]                            u_axil_slave.request_write_data[2]
typ       core    u_register_file.g_rw[54].g_byte[3].g_lane.lane[0]       u_register_file.g_rw[89].g_byte[2].g_lane.lane[3]
typ       bus     u_axil_slave.s_axil_rdata[0]                            u_axil_slave.request_address[4]
fast      core    u_host_egress.queue[12][3]                              u_port_b.u_credit_shaper.g_credit[2].value[1]
fast      bus     u_axil_slave.request_address[10]                        u_axil_slave.s_axil_rdata[12]
========  ======  ======================================================  ======================================================

A later reference at setup, or an earlier one at hold, makes sign-off's input check tighter than ours, and that
is the direction that the margin must cover. The target fails when either exceeds the margin. Its default is read
from ``flow/model_margin.py``.

Results
-------

Sign-off's pick minus ours, in ps, with sign-off's parasitics. The last column is from sign-off's own timing.

======  ========  ============  ============  ============  ============  ===============
Corner  Clock     Setup (late)  Hold (early)  Setup (late)  Hold (early)  Sign-off,
                  platform      platform      kit           kit           midway
======  ========  ============  ============  ============  ============  ===============
slow    clk_core  **+31.2**     +28.2         **+35.3**     +23.2         +29.1
slow    clk_bus   +7.3          +6.6          +7.3          +6.6          +7.0
typ     clk_core  +27.3         +24.7         +29.3         +23.9         +26.1
typ     clk_bus   +6.9          +6.3          +7.4          +5.5          +6.7
fast    clk_core  +28.7         +26.0         +28.0         +26.7         +27.3
fast    clk_bus   -14.0         -12.6         -14.2         -12.4         -13.4
======  ========  ============  ============  ============  ============  ===============

From the verdict::

   FAIL slow clk_core setup (kit libraries): sign-off's reference arrives 35.3 ps later than ours, over the 30 ps margin
   FAIL slow clk_core setup (platform libraries): sign-off's reference arrives 31.2 ps later than ours, over the 30 ps margin
   reference spread: FAIL (margin 30 ps)

Our timer with the platform libraries puts sign-off's clk_core picks within 0.3 ps of the mean. Its own pick is
sign-off's register at fast and another one at slow and typical. Sign-off's timer agrees with ours on the
difference between the two pins to within 0.6 ps midway at every corner and clock (slow clk_core +29.1 against
+29.7 ps), though its mean latencies are 1 to 8 ps later. So which register near the mean sign-off lands on is
down to noise. Any register within 2 ps of the nearest to the mean (platform libraries) would give the spreads
below.

======  ========  =========  ===============  ===============
Corner  Clock     Registers  Setup (late)     Hold (early)
======  ========  =========  ===============  ===============
slow    clk_core  1,196      +28.7 to +32.9   +26.0 to +29.8
slow    clk_bus   10         -0.4 to +7.8     -0.3 to +7.1
typ     clk_core  1,608      +25.3 to +29.5   +22.9 to +26.7
typ     clk_bus   24         +3.6 to +8.5     +3.3 to +7.7
fast    clk_core  2,331      +26.6 to +30.8   +24.1 to +27.9
fast    clk_bus   38         -16.3 to -12.4   -14.8 to -11.2
======  ========  =========  ===============  ===============

Cause
-----

Our clk_core pick is chosen without wires, and with wires it sits 26 to 30 ps below the mean, while sign-off's
sits on it. The gap does not come from sign-off's extraction. The same session run by hand with our own slow SPEF
puts our pick 30.2 ps below that mean too (8.9 ps at fast). On layout run 20 sign-off's pick was the earlier one at
hold. On run 21 it is the later one at every clk_core corner, so setup is now the exposed side. The late arrival
moves more than the early one, because the 1.05 late derate scales the longer clock path.

Verdict
-------

The 30 ps margin does not cover the slow corner. Sign-off's clk_core reference is 31.2 ps (platform libraries)
to 35.3 ps (kit libraries) later than ours at setup, and any register near the mean would give up to 32.9 ps.
The fast corner passes with 28.7 ps, but a register near the mean could reach 30.8 ps. Every hold difference at
clk_core is in the safe direction. clk_bus stays within 15 ps everywhere, and its fast pick is 12.6 ps earlier
at hold.

The integration notes give the model as 31 to 34 ps worse than our flat timing at host stream setup (slow), so
against sign-off's flat timing the least pessimistic host input could read a few ps better. That was not timed,
because sign-off's port slacks were not compared with the model's. The margin was not changed here, and the
pending row stays open with these figures.

Checks of the target
--------------------

The target was seen to fail on each of these inputs, in folders apart from sign-off's output:

* A copy of the slow ``effective.sdc`` in which one clk_core input names our pin: ``FAIL ... gives clk_core
  several reference pins``.
* A copy of the fast one with the braces taken off one pin: ``FAIL ... line 99: unparsed reference pin``.
* A missing typical ``sta.tsv``: ``FAIL missing input``.
* A pin that is not in the layout, given to the session by hand: the timer stops with an error (exit 1).
* ``REFERENCE_MARGIN_PS=1``: 12 FAIL lines.

With ``REFERENCE_MARGIN_PS=36`` it passes, which shows that the verdict follows the margin. That value is no target.

Not covered
-----------

* Shift mode. There every port counts from the scan_clk reference (sign-off picked
  u_stream_filter.ipv_enable[0] at slow), and the timing model is of func mode only.
* Sign-off's own early and late arrivals. It writes only the midway latency, so the setup and hold figures come
  from our timer.
* The candidate sets differ slightly. Sign-off's timing counts 25,101 clk_core and 100 clk_bus registers, and ours
  counts 25,116 and 99.

Layout run 22
-------------

The same target on layout run 22, against the constraints of sign-off 08 (a whole run that the machine's memory
limit stopped in its faults check, after its timing checks had passed, so its timing folders are complete), with
the views' margin at 40 ps:

======  ========  =========  ============  ============
Corner  Clock     Libraries  Setup (late)  Hold (early)
======  ========  =========  ============  ============
slow    clk_core  kit        +63.4 ps      +55.2 ps
slow    clk_core  platform   +62.0 ps      +56.1 ps
typ     clk_core  kit        -65.4 ps      -54.7 ps
typ     clk_core  platform   -63.9 ps      -57.8 ps
fast    clk_core  kit        +9.9 ps       +5.5 ps
fast    clk_core  platform   +8.4 ps       +7.6 ps
======  ========  =========  ============  ============

clk_bus stays within 3 ps at every corner. In sign-off's own timing at the slow corner, its pick is the register
nearest the mean (2.2000 ns), and ours lies 58.7 ps below it (rank 17,090 of 25,101). The reason is the order of
our session: it picks the register before the parasitics are read, and the gated branches of release 1.1 spread
the registers' arrivals far enough that the register nearest the mean without wires is well off it with them.
The 701 registers within 2 ps of the mean in sign-off's timing would all have given +59.7 to +63.8 ps.

The margin of ``flow/model_margin.py`` is now 70 ps, and with it the target passes on run 22 (the largest
difference, 65.4 ps at typical setup, is in the safe direction there, and the largest harmful one is 63.4 ps).
That makes the model 70 ps pessimistic at every host stream and AXI4-Lite input check, which the chip pays in
hold buffers at those inputs. Picking the reference register after the parasitics are read, as sign-off does,
would remove most of the difference and let the margin come down again; that change touches the views' session
and our model check and was not made for release 1.1.

Sign-off 10, the whole ``--record`` run on commit b226215 with the 70 ps views, gave the same table against its
own constraints (``make report-reference-spread`` in ``make signoff``'s own checks): clk_core +63.4 ps late and
+56.1 ps early at slow, -65.4 and -57.8 ps at typical, +9.9 and +7.6 ps at fast, clk_bus within 2.9 ps, and the
report passed at the 70 ps margin.
