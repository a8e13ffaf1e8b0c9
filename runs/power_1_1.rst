Layout run 21: power recovery of release 1.1
=============================================

Release 1.0 used 97.5 mW on the workload at the typical corner, 94% of it in the clock network
(runs/power_1_0.rst). Release 1.1 puts the registers that already had a load condition behind clock gates,
puts one gate above each table of gated entries, and builds the tree from smaller leaves. Layout run 21 is the
result: 53.0 mW, with every clock and timing target of release 1.0 met and release 1.0's outline and pins.

Every trial below went from synthesis or from the placement of the trial before it through the clock tree,
routing and the ECO round, at 8 threads. Power is sign-off's power check (``signoff run --only power`` with its
own ``--out``) on the routed layout, because the check needs routed nets; the clock trees of unrouted trials
were judged with ``scripts/reports/clock_power.tcl`` on placement estimates (runs/clock_tree_power.rst).
Targets are our own target check (``make check-targets``).

=====  ==============================================  ========  ===============================================
Trial  Change                                          Power mW  Result
=====  ==============================================  ========  ===============================================
1.0    release 1.0, layout run 20                      97.49     every target met
T1     gates in the core-side and MAC units, stock     69.72     timing met; targets not run
       tree
T2     plus the queue and buffer side                  not run   the ECO round's repair lengthened the reset
                                                                 tree to the receive buffer: recovery -1.43 ns
                                                                 at the slow corner; not seen again in T3 to T9
T3     plus one gate above each entry table            56.85     clk_core skew 0.618 ns (target 0.6); one leaf
                                                                 with 9 loads after two SRAM taps (fanout 8)
T4     buf_2 leaves, SRAM taps kept under fanout 8     51.48     skew 0.676 ns; launch flops of both ports
                                                                 159 and 160 ps apart in shift (target 150 ps)
T5a    tree skew bound -max_skew 0.15                  not run   tree skew unchanged (204 ps), insertion up to
                                                                 2.68 ns; stopped
T5b    sharper register slews, -max_sink_slew 0.1      not run   skew 0.677 ns, launch spread 170 ps in shift
T6     RGMII domain trees sized up to buf_8, SRAM      not run   global route left one Metal4 edge one track
       lead 0.2 to 0.3 ns                                        over; the sizing was dropped, since the
                                                                 launch spread came from elsewhere (T7)
T7     transmit shift balance by buffers, SRAM lead    not run   launch spread 121 and 122 ps; skew 0.669 ns;
       0.2 to 0.3 ns, Metal4 holds no tracks back                routed once Metal4 held no tracks back
T8     late leaves driven harder in the ECO round      not run   no gain: the late leaves sit behind their
                                                                 gates, and larger leaves load the gate more
T9     SRAM lead 0.1 to 0.2 ns                         51.55     every target met, but the core was sized
                                                                 from the smaller netlist: the die shrank to
                                                                 3,059.52 x 2,192.40 um and every pin moved
T10    core kept at release 1.0's size                 not run   global route: 31 Metal2 edges one track over
                                                                 their 0.55 share, free tracks left
T11    Metal2 holds back 0.5                           not run   routed; the ECO round's repair rebuffered the
                                                                 core reset tree: recovery -0.81 ns (slow)
T12    reset tree nets left to resizing in the ECO     53.01     skew 0.613 ns: one SRAM clock buffer sized
       round                                                     for slew after its tap moved it 0.42 ns
                                                                 ahead
21     SRAM clock buffers sized before the taps        53.01     every target met; release 1.1
=====  ==============================================  ========  ===============================================

The skew target spans the SRAM clock pins, which the flow schedules ahead of the register mean for the SRAM
read path. The gated branches came out up to 0.27 ns after the mean (the latest are the queue entries behind
two gates), where release 1.0's registers ended 0.11 ns after it, so the SRAM lead had to shrink. With the lead
at 0.1 to 0.2 ns the SRAM reads keep at least +0.468 ns of setup slack at the slow corner and the SRAM inputs
+0.134 ns of hold at the fast corner (``scripts/reports/sram_slacks.tcl``).

The shift launch spread comes from the delay cells that hold the transmit domain back in shift: a
sg13g2_dlygate4sd1_1 passes a falling edge about 27 ps later than a rising one, and the falling lane flops
carry that against the rising ones. Buffers (sg13g2_buf_2) do the same balance with even edges.

Run 21 repeats exactly at 8 threads: the build of the committed flow from synthesis gave the same DEF as the
ECO trial of the same flow (T12 with the last change), and trial T9 had already matched a second build of its
own flow byte for byte. The power of T12 is sign-off's record run (``--record``); that of run 21 is sign-off
07's, equal to 0.01 mW.

Power by group
--------------

=========================  ================  ================
Group                      1.0 mW (cells)    1.1 mW (cells)
=========================  ================  ================
Registers, every cycle     54.40 (11,690)    27.71 (6,071)
Clock buffers              34.38 (4,662)     16.72 (8,416)
Registers behind a gate     3.20 (14,145)     3.97 (19,764)
Other logic and buffers     3.12              3.07
Clock gates                 1.94 (1,002)      1.09 (1,256)
SRAMs                       0.45              0.45
Total                      97.49             53.01
=========================  ================  ================

The clock gates cost less than before although there are more of them, because the 539 lane gates of the
register file now sit below one gate that opens only on a register write. The clock buffers are 6,613 buf_2,
1,102 buf_8, 698 buf_16 and three buf_4. They cost 1.4 mW more than on T9's smaller core, whose wires were
shorter.

By unit (registers and clock gates, both ports summed for the port units):

================  ========  ========
Unit              1.0 mW    1.1 mW
================  ========  ========
stream_filter      7.51      4.19
mac_merge_tx       6.69      2.54
rx_writer          4.95      2.04
register_file      4.40      1.03
time_unit          3.88      3.25
gate_control       3.82      3.82
port_counters      3.77      2.10
credit_shaper      2.85      2.83
host_egress        2.54      0.32
time_servo         2.47      0.27
buffer_manager     2.36      1.04
host_ingress       2.28      1.86
tx_select          2.10      2.07
tx_fifo            1.89      0.49
mac_merge_rx       1.22      0.36
mac_rx             1.09      0.38
tx_queues          1.04      0.20
mac_tx             0.92      0.20
================  ========  ========

What stays on the free clock is 6,071 registers, 27.7 mW: the plain registers that load on every cycle
(meter and time pipelines, credit and gate arithmetic), the receive FIFOs' core side, and enable words that were
left out because their load condition is a late path (time_unit's seconds words, host_ingress's block words,
gate_control's decision words), comes from clk_bus, or is true in most cycles. Gating a plain register would
need a new enable and change what it holds between loads, which this release does not do.

Clock tree
----------

``scripts/reports/clock_tree.tcl`` on run 21, clk_core::

   sinks 25116 (registers 25101, macros 15), tree cells 8211, gates 1256
   leaf buffers 6536 by size: buf_2:6330 buf_4:3 buf_8:8 buf_16:195
     sinks per leaf mean 3.8, median 4.0, max 8.0
   gates by level: 3:1 5:2 6:12 7:119 8:289 9:746 10:87
     cells from gate to its registers (deepest): 0:55 1:760 2:297 3:133 4:2
     gate to its registers um (mean per gate) mean 63.7, median 39.9, max 668.2

The register-file write gate sits at level 3, the link and queue gates at levels 5 and 6, so a unit whose
tables are idle stops its clock high in the tree. The other gates sit one to three cells above their registers,
40 um away on the median. The enables of all 1,256 gates are timed in both modes at both corners
(``make report-gate-enables``): the worst setup is +0.490 ns at the slow corner in func
(u_port_a.u_gate_control.u_run_gate, a release 1.0 gate) and the worst hold +0.252 ns at the fast corner
(u_port_a.u_mac_merge_tx.u_pending_gate, a new one). In shift every enable has over 31 ns of setup slack.

Checks run on run 21
--------------------

Sign-off 07 (runs/signoff_07_release.rst) judged run 21: setup +0.066 ns and hold +0.080 ns, both on the
transmit lanes at the slow corner, power 53.0 mW, IR drop 0.077%, and every timing, electrical, clock, DRC and
LVS check passed. Our target and lane checks passed: clk_core skew 0.414 ns slow and 0.181 ns fast, insertion
2.512 ns (func) and 2.435 ns (shift) slow, launch and capture spreads 115 to 128 ps slow. The recovery of the
core reset keeps +0.401 ns at the slow corner in sign-off 07 (release 1.0: +3.5 ns on our own report), and the
capture check's 8.51 ns bound on the rst_core_n tree +0.150 ns. These pass, but the trees are long buffer
chains that the ECO round lengthened past the limit twice (T2, T11), so they are listed as a weakness.

clk_bus against clk_core, timed by our flat session on run 21 (both corners, the constraints' 0.1 ns offset
allowed both ways): the worst setup is core to bus at +1.140 ns (slow corner) and the worst hold is bus to core
at +0.308 ns (fast corner). The integration notes' clock table takes these figures from this record.
