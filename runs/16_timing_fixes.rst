Run 16: the netlist with the timing fixes
=========================================

The RTL is that of commit d8d6a76: the freeze RTL of 550b191 with the register
stages that the placed-timing target of the specification needed (register
reads over registered address lines and per-area words, the host stream
registered with its room precomputed, the credit and meter sums split, the
selection's head registered) and the merge's and filter's fixed selects.
Synthesis gives 98,206 cells, 92,892 logic cells and 25,843 registers. The
flow is that of commit 4ded104 (timing-driven placement, core sized for the
routed block), run from synthesis to the ECO round at eight threads. The
first whole sign-off of that layout failed electrical on the clock pins of
port A's preemptable transmit buffer (0.719 ns edges against 0.595 ns at the
slow corner), so the ECO round of commit 0b74c96 strengthens SRAM clock
buffers over the macros' clock slew and was run again on the same routed
layout. The figures below are of that second ECO round.

Placed timing, slow corner, func mode, ideal clocks apart from the transmit
lanes, 5% OCV and uncertainty in:

=================================  ============  ============  ============
Placed                             run 14        run 15        run 16
=================================  ============  ============  ============
Netlist                            550b191       550b191       d8d6a76
Setup WNS (ns)                     -6.747        -0.631        -0.208
Setup TNS (ns)                     -3572.5       -133.8        -1.9
Endpoints under -0.4 ns            1,820         109           0
Endpoints under 0 ns               not counted   210           17
Worst unit                         register      TX buffer     port A
                                   file          allocators    receive buffer
=================================  ============  ============  ============

The target is -0.43 ns (5% of the period), so run 16 meets it with 0.22 ns
to spare. The remaining failing endpoints are seven paths into port A's
receive buffer (rx_writer's block choice, -0.208 ns) and the ten transmit
lane ports at -0.079 ns before the tree is built.

After the ECO round setup and hold are met in both modes at both corners,
with no global-route overflow and no router violations. Our own checks pass
(``make check-targets check-lanes check-scan``):

==================================  ==============  ==============  ===========
Target                              slow            fast            limit
==================================  ==============  ==============  ===========
clk_core insertion                  2.550 ns        1.013 ns        2.7 ns
clk_core skew                       0.584 ns        0.233 ns        0.6 ns
Launch skew, worst port             85 ps           37 ps           150 ps
Capture skew, worst port            84 ps           37 ps           150 ps
TX lane skew, early / late          -211 / +138 ps  -84 / +61 ps    -250 / +150
RX capture setup / hold, worst      +220 / +685 ps  +584 / +850 ps  above 0
Utilization                         56.9% routed, 54.2% placed      56 +- 2
==================================  ==============  ==============  ===========

The scan flush shifts each of the eight chains its own length with a walking
one at every flop. The per-lane tables are in rgmii_lanes_d8d6a76.rst.

SRAM read and input hold slacks (review finding R19), from
scripts/reports/sram_slacks.tcl. The placed figures use ideal clocks and come
before hold repair, so their negative hold is what the clock tree stage
repairs; the routed figures are with the built trees and extracted
parasitics.

::

   Placed, slow corner
   macro                                 read setup ns  input hold ns
   u_port_a.u_gate_list.u_macro                  1.074          0.122
   u_port_a.u_rxbuf.u_macro                      0.554          0.086
   u_port_a.u_txbuf_express.u_macro              0.874         -0.606
   u_port_a.u_txbuf_preempt.u_macro              0.975           -0.6
   u_port_b.u_gate_list.u_macro                  1.713         -0.077
   u_port_b.u_rxbuf.u_macro                      0.907         -0.245
   u_port_b.u_txbuf_express.u_macro              0.668         -0.627
   u_port_b.u_txbuf_preempt.u_macro              0.891         -0.597
   u_stream_table.u_macro                        0.939         -0.623

   Placed, fast corner
   macro                                 read setup ns  input hold ns
   u_port_a.u_gate_list.u_macro                  5.465          0.039
   u_port_a.u_rxbuf.u_macro                      5.423          0.043
   u_port_a.u_txbuf_express.u_macro               5.55         -0.247
   u_port_a.u_txbuf_preempt.u_macro              5.592         -0.244
   u_port_b.u_gate_list.u_macro                  5.772         -0.043
   u_port_b.u_rxbuf.u_macro                      5.561         -0.131
   u_port_b.u_txbuf_express.u_macro              5.474         -0.253
   u_port_b.u_txbuf_preempt.u_macro              5.557         -0.243
   u_stream_table.u_macro                        5.557          -0.26

   ECO layout, slow corner
   macro                                 read setup ns  input hold ns
   u_port_a.u_gate_list.u_macro                  1.668          0.825
   u_port_a.u_rxbuf.u_macro                      0.805          0.733
   u_port_a.u_txbuf_express.u_macro              0.851          0.573
   u_port_a.u_txbuf_preempt.u_macro              1.101          0.718
   u_port_b.u_gate_list.u_macro                  1.844          0.616
   u_port_b.u_rxbuf.u_macro                      1.074          1.104
   u_port_b.u_txbuf_express.u_macro              0.851          0.407
   u_port_b.u_txbuf_preempt.u_macro              1.224          0.641
   u_stream_table.u_macro                        0.911          3.178

   ECO layout, fast corner
   macro                                 read setup ns  input hold ns
   u_port_a.u_gate_list.u_macro                  5.891          0.287
   u_port_a.u_rxbuf.u_macro                      5.545          0.257
   u_port_a.u_txbuf_express.u_macro              5.541          0.193
   u_port_a.u_txbuf_preempt.u_macro              5.622          0.287
   u_port_b.u_gate_list.u_macro                  5.945          0.195
   u_port_b.u_rxbuf.u_macro                       5.63          0.362
   u_port_b.u_txbuf_express.u_macro              5.541          0.148
   u_port_b.u_txbuf_preempt.u_macro                5.7          0.251
   u_stream_table.u_macro                        5.551          1.325

The thinnest routed read margin is 0.805 ns (port A receive buffer, slow
corner) and the thinnest routed input hold 0.148 ns (port B express transmit
buffer, fast corner). The stronger clock buffers moved two macros' clocks
earlier: the clk_core skew, which counts the SRAM clock pins, went from
0.551 ns to 0.584 ns.

The whole sign-off of this layout is sign-off 03 in the table of runs.
