Runs 17 to 20: shift-mode clock targets, scan_clk beside clk_core
==================================================================

Our target checks, extended to shift mode, found that run 16 missed the
clk_core insertion delay target in shift by 0.851 ns at the slow corner (3.551
ns from the scan_clk port against 2.7 ns). The tree after the core clock mux
was the same in both modes. The miss lay ahead of it: scan_clk came from its
pin on the south edge to the mux beside the clk_core pin on the north edge over
about 2.3 mm, through one small buffer that placement repair had put there,
because in func scan_clk is only a data input (0.887 ns against 0.038 ns for
clk_core, and a mux 0.149 ns slower on the slow edge). These runs took the
netlist of the gate_control fixes (RTL of commit 570983d, with the clk_bus
offset in the SDC) through the flow.

Run 17 placed the core mux halfway between the two pins, with a trunk of three
buf_16 on each side. The trunks took 0.54 ns each at the tree-stage estimate
and the tree from the middle was no shorter than from the edge, so func
insertion rose to 3.07 ns. Placed WNS also fell to -0.461 ns. We dropped it
after the tree stage.

Run 18 (flow of commit f81522a) moved the scan_clk pin to the north edge beside
clk_core. The port drives the core and bus muxes directly, the buffers that
synthesis put on scan_clk are taken out, and a chain of four buf_16 feeds the
transmit and receive muxes by the south pins. The ECO round ended clean in
every scene. Own checks: insertion 2.670 ns func and 2.715 ns shift at the slow
corner, a miss of 15 ps. Sign-off's layout checks failed crossings (a lockup
latch after u_rxb_reset_sync.sample[0]) and clocks (shift port skew 1.655 ns
against 1.2 ns: the bus registers came 0.76 ns after scan_clk against a mean
of 2.41 ns).

The causes, and the fixes of run 19 (flow of commit 9dd6698):

* Clocks: the scan balance compared each pin's latest arrival over all
  scenes, and the bus domain's func arrival behind its ten delay buffers hid
  its early shift arrival. The functional mux inputs are now cut while the
  shift arrivals are compared; clk_bus takes five scan delay cells.
* Insertion: a buf_4 and a buf_8 on 500 um runs near the root took 0.57 ns.
  The tree is built from buf_8 and buf_16 only, with a buf_16 root.
* Crossings: the stitch now places each synchronizer first stage directly
  before its own second stage.

Run 19 passed sign-off's clocks and slack, but crossings still failed, because
the synchronizer pattern did not match the database's escaped names, and
electrical failed on nine scan enable pins (worst 2.596 ns against 2.507 ns).
A synthesis buffer by the south edge drove the scan enable of
u_port_b.u_rx_fifo.u_core_ready_sync.stage[0], 1,900 um away, and under the
case analysis on scan_en that net counts as constant, so no repair looked at
it. Run 20 (flow of commit 6896957) takes the escaped names and lifts the case
analysis on scan_en around repair_design, at placement and in the ECO round.
An intermediate run with the placement change alone left one pin at 2.525 ns.

=====================================  =========  =========  =========  =========  ========
Target                                 run 16     run 18     run 20     run 20     limit
                                       slow       slow       slow       fast
=====================================  =========  =========  =========  =========  ========
clk_core insertion, func               2.550 ns   2.670 ns   2.351 ns   0.954 ns   2.7 ns
clk_core insertion, shift              3.551 ns   2.715 ns   2.270 ns   0.919 ns   2.7 ns
clk_core skew (both modes)             0.584 ns   0.511 ns   0.480 ns   0.191 ns   0.6 ns
port flop skew, func (worst)           85 ps      72 ps      110 ps     49 ps      150 ps
port flop skew, shift (worst)          334 ps     100 ps     136 ps     63 ps      150 ps
clk_bus beyond the clk_core registers  0.010 ns   -0.126 ns  0.083 ns   0.060 ns   0.2 ns
placed WNS, func                       -0.208 ns  -0.121 ns  -0.121 ns  --         -0.43 ns
utilization, routed                    56.9%      56.4%      57.1%      --         56 +- 2%
=====================================  =========  =========  =========  =========  ========

Run 20's per-lane tables are in rgmii_lanes_run20.rst: all 80 lane rows pass,
transmit skew -210 to +122 ps at the slow corner (window -250 to +150 ps,
lanes judged with the common-path credit), receive setup at least +403 ps and
hold at least +521 ps. Scan capture at 40 ns: worst setup +3.351 ns slow, worst
hold +0.070 ns fast. The scan flush passes on all eight chains.

SRAM read and input hold slacks on run 20 (scripts/reports/sram_slacks.tcl,
routed, extracted)::

   Slow corner
   macro                                 read setup ns  input hold ns
   u_port_a.u_gate_list.u_macro                  1.326          0.618
   u_port_a.u_rxbuf.u_macro                      1.234          0.694
   u_port_a.u_txbuf_express.u_macro              1.096           0.28
   u_port_a.u_txbuf_preempt.u_macro              0.896          0.416
   u_port_b.u_gate_list.u_macro                  1.713          0.578
   u_port_b.u_rxbuf.u_macro                      1.087          0.869
   u_port_b.u_txbuf_express.u_macro              1.069           0.78
   u_port_b.u_txbuf_preempt.u_macro              1.053          0.411
   u_stream_table.u_macro                        1.253          0.855
   Fast corner
   u_port_a.u_gate_list.u_macro                  5.758          0.212
   u_port_a.u_rxbuf.u_macro                      5.712          0.225
   u_port_a.u_txbuf_express.u_macro              5.632          0.121
   u_port_a.u_txbuf_preempt.u_macro              5.592          0.198
   u_port_b.u_gate_list.u_macro                  5.894          0.181
   u_port_b.u_rxbuf.u_macro                      5.648          0.274
   u_port_b.u_txbuf_express.u_macro              5.621          0.297
   u_port_b.u_txbuf_preempt.u_macro              5.613          0.156
   u_stream_table.u_macro                         5.69           0.36

The stream table keeps +0.36 ns of input hold at fast and +0.855 ns at slow,
against +1.33 and +3.18 ns on run 16. Its hold cells came from the ECO round's
hold repair on parasitics read before that round's own SRAM clock edits; the
round is unchanged, so some of that padding may remain. Not checked here: the
shift power and IR drop, which make signoff-shift-power measures.
