Run 15: timing-driven placement and latched chain heads
=======================================================

The netlist is the one of runs 13 and 14 (RTL of commit 550b191). The flow is
that of commit 5987653, run from the floorplan to the ECO round at four
threads in about ten minutes.

Placement was not timing driven, because the scan data pins are still open
when it runs. That left the register file's read mux spread over the die, and
its path from the address register to the response register had 1.1 ns
single stages on inverters that drove the whole decode. Open scan pins do not
matter to the net weights, so global placement now weighs nets by slack. The
placed report also propagates clk_tx and the two forwarded TXC clocks, whose
relation to the transmit lanes only exists with both sides built.

=======================================  ============  ============
Placed, slow corner, func                run 14        run 15
=======================================  ============  ============
Setup WNS (ns)                           -6.747        -0.631
Setup TNS (ns)                           -3572.5       -133.8
Register file, worst (ns)                -6.747        -0.429
TX buffer allocators, worst (ns)         -3.771        -0.631
Host ingress, worst (ns)                 -3.593        -0.566
Transmit lanes, worst (ns)               -0.526        -0.175
Endpoints under -0.4 ns                  1,820         109
=======================================  ============  ============

The rest of the flow closed as before: after the ECO round setup and hold
are met in both modes at both corners, with no overflow and no router
violations. The lane and receive tables of ``make check-lanes`` pass.

Scan chains 0 to 2 now have a lockup latch between their rising head flop
and the falling flops of the same clock, so the falling flop behind the head
no longer copies it in shift. The scan flush (``make check-scan``) shows each
of the eight chains shifting its own length, 3,112 cycles, with a walking one
at every flop and no mismatch.

Two of our targets failed on this layout:

* Utilization came to 58.1% routed. For this run the core had been sized to
  bring the placed block to 56% (55.8% placed), with 6% growth instead of
  10%. The core is sized for the routed block again (commit 4ded104), and the
  floorplan check now expects the placed block up to three points under the
  target.
* clk_core skew at the slow corner was 0.657 ns against 0.6 ns. The earliest
  pin is the port A receive buffer's clock, which is scheduled 0.2 to 0.4 ns
  ahead of the registers, and the latest a gated counter register at
  2.517 ns. It was 0.570 ns in run 14; the next run on the new netlist
  decides whether the tree needs a change.

Sign-off was not run on this layout.
