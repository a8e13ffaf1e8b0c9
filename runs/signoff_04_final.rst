Sign-off 04: layout run 20
==========================

Whole ``signoff run`` on the ECO round's layout of run 20: the netlist
synthesized from the RTL with the gate_control fixes (identical for commits
570983d and d2f49f1), laid out with the flow of commit 6896957, with the bench,
faults and pending list of commit abda202. The first run, with ``--record``,
passed every check but record, which failed only because its pending row no
longer matched a failure. It wrote runs/signoff.csv. A second whole run at
-j 14, with that row removed, passed every check up to and including mutants
(29 checks) and was then killed by the kernel for lack of memory while it
built the fault benches in parallel, so it gave no verdict. A third whole run
at -j 10 passed every check up to and including mutants and was cut off in the
faults check when the machine's session ended. A fourth whole run at -j 10, on
commit 334317a with the layout unchanged (``make eco`` found every stage up to
date), gave the verdict::

   PASS  bench        20 of 20 items passed, 323 s
   PASS  slack        39 of 39 items passed, 456 s
   PASS  coverage     3 of 3 items passed, 766 s
   PASS  clocks       22 of 22 items passed, 817 s
   PASS  lvs          12 of 12 items passed, 1579 s
   PASS  drc          3 of 3 items passed, 2004 s
   PASS  gatesim      24 of 24 items passed, 2215 s
   PASS  ir           2 of 2 items passed, 2282 s
   PASS  mutants      2 of 2 items passed, 2943 s
   PASS  faults       37 of 37 items passed, 2202 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsn_controller: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal those of the record run (setup +0.06524 ns, hold
+0.078789 ns, 97.487 mW, 98,154 cells), and the mutant draw left the same
seven survivors.


Excerpt of the first run (notes left out)::

   PASS  bench        20 of 20 items passed, 386 s
   PASS  coverage     3 of 3 items passed, 765 s
   PASS  mutants      2 of 2 items passed, 2711 s
   PASS  gatesim      24 of 24 items passed, 2162 s
   PASS  slack        39 of 39 items passed, 672 s
   PASS  clocks       22 of 22 items passed, 1007 s
   PASS  electrical   19 of 19 items passed, 563 s
   PASS  drc          3 of 3 items passed, 1905 s
   PASS  lvs          12 of 12 items passed, 2025 s
   PASS  ir           2 of 2 items passed, 2347 s
   PASS  faults       37 of 37 items passed, 2222 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tsn_controller:record: remove the row
   SIGNOFF FAIL tsn_controller (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Main figures: setup slack +0.065 ns and hold slack +0.079 ns (both slow
corner, func), power 97.5 mW on the workload run (36.7 mW in the clock trees),
IR drop 0.097% (1.16 mV), 98,154 cells (93,047 logic cells, 25,835 registers),
die 6.75 mm2, utilization 57.1%, line coverage 97.9%, branch coverage 96.0%.

Worst paths by clock pair. The worst setup (+0.065 ns) and hold (+0.079 ns)
are both transmit lanes, clk_tx against the forwarded TXC (txd_a[0] fall half
for setup, txd_b[3] fall half for hold). Between clk_bus and clk_core, timed
with the allowed 0.1 ns offset both ways, the worst setup is core to bus at
+0.457 ns (slow, u_axil_slave request data) and the worst hold is bus to core
at +0.309 ns (fast, u_register_file acknowledge toggle), from our own timer
session on the same layout.

The mutant draw caught 26 of 30 in all (86.7%) and 17 of 20 in control (one
of them by a hang). Survivors, each with why no test catches it:

=================================================  ============================================================
Survivor                                           Why
=================================================  ============================================================
tx_queues queue 1 entry 2 never reset              An entry is written only by a push, through its own clock
                                                   gate, and read only as the head at the read pointer. After
                                                   reset the ring fills from entry 0, so whenever the queue is
                                                   not empty the head is a pushed entry. tx_select uses the
                                                   head only when the queue is not empty and head_ready is
                                                   set, which a push into an empty queue clears for a cycle,
                                                   so a stale value reaches only registers that are then
                                                   discarded. We read this from the RTL; no test reaches it.
mac_tx packet_sent at the last data byte           Counts TX_FRAMES and TX_BYTES about five byte times early.
                                                   The documents give neither the transmit FIFO depth nor its
                                                   start level, so the count point is not pinned at the pins.
rgmii_rx port B data_valid stuck at 1 (start)      A different mutant of the odd-end logic from the one the
                                                   new odd nibble case kills; not analysed further.
stream table read enable during a write            Changes only the read data captured in the write cycle,
                                                   which no key, action or host read uses. Sign-off's rule
                                                   would set it aside, but its analysis did not finish.
mac_rx packet_error on a flush or cut (control)    mac_merge_rx reads packet_error only where a good FCS or
                                                   mCRC would matter, and that branch clears both.
rx_writer job pop while the walker is busy         Walker jobs come at least 20 byte times apart and a walk
(control)                                          lasts at most 32 cycles, so no legal traffic queues a
                                                   second job during a walk.
verify attempt count (control)                     Caught by test=verify_failure (make verify-failure, in
                                                   CI), which is too long for sign-off's bench runs.
=================================================  ============================================================

Also run on the same layout: ``make signoff-shift-power`` (sign-off's power
and IR checks in shift mode on test=shift_power, 1,000 scan_clk periods of
random chain data): 54.5 mW, IR drop 0.038% (0.46 mV), both pass. Our own
checks pass every clock, lane, utilization, capture and scan target in both
modes (runs/17_scan_clock_feed.rst).

Not run: ``signoff run --release``, for lack of time in this round; see the
README.
