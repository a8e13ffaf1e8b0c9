Sign-off 07: release 1.1, layout run 21
=======================================

Sign-off 07 is one whole run with the release bars on layout run 21, in the working tree at commit 02e33df, with
the locked limits beside the checkout::

   signoff run signoff/tsn_controller.toml --release -j 12 --out build/signoff/tsn_controller

It took 1 h 22 min of wall time on 12 cores and ended in SIGNOFF FAIL: 30 checks passed, mutants and faults failed, frozen and levels not applicable.

Its checks, in the order they ended::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  antenna      1 of 1 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  crossings    8 of 8 items passed, 266 s
   PASS  bench        20 of 20 items passed, 339 s
   PASS  parasitics   3 of 3 items passed, 392 s
   PASS  electrical   19 of 19 items passed, 393 s
   PASS  corners      12 of 12 items passed, 410 s
   PASS  slack        39 of 39 items passed, 422 s
   PASS  coverage     3 of 3 items passed, 649 s
   PASS  clocks       22 of 22 items passed, 799 s
   PASS  constrained  19 of 19 items passed, 804 s
   PASS  exceptions   3 of 3 items passed, 804 s
   PASS  sdc          27 of 27 items passed, 805 s
   PASS  macros       15 of 15 items passed, 967 s
   PASS  power        7 of 7 items passed, 1039 s
   PASS  lvs          12 of 12 items passed, 1525 s
   PASS  drc          3 of 3 items passed, 1818 s
   PASS  gatesim      24 of 24 items passed, 2081 s
   PASS  ir           2 of 2 items passed, 2195 s
   PASS  routing      6 of 6 items passed, 2316 s
   PASS  rtl          6 of 6 items passed, 2714 s
   FAIL  mutants      1 of 2 items passed, 2860 s
   N/A   levels       no macro is a hardened block with a gds a
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  faults       41 of 49 items passed, 1877 s
   PASS  record       19 of 19 items passed, 0 s

The faults check failed on eight of 49 entries. Seven RTL fault patches (rx_enable_ignored, ipv_slot_unloaded,
table_write_mixed_halves, time_adjust_odd, link_entry_5_without_write, tx_count_at_line_end,
tx_bytes_without_pad) were written against release 1.0's RTL and no longer apply where the units now hold their
registers behind clock gates. The fault model_port_arc loosens one model arc by 5 ps, which the 30 ps input margin
of release 1.1 now absorbs, so the model stays pessimistic and the check passes. These are faults of the checks'
own tests, not of the design. They were rewritten against the release 1.1 RTL and views (commit 329e14c), and
``signoff run --only faults -j 14`` on that commit passed all 49 entries in 31 minutes.

Figures: power 53.011 mW, setup +0.066 ns, hold +0.080 ns, IR drop 0.077% (0.93 mV), utilization 56.9%, record
within 2% of runs/signoff.csv.

Mutants
-------

The mutant draw is made anew from the RTL, so release 1.1's clock gates gave a new draw. It caught 25 of 30 in
all (83.3%, the bar is 85%) and 17 of 20 in control. The survivors:

===  ========================================================================  ================================
#    Change                                                                    Likely reason (not confirmed)
===  ========================================================================  ================================
8    tx_queues: one queue entry loses its reset                                an entry is written before it
                                                                               is read, so no run reads the
                                                                               reset value
13   mac_merge_rx: the oversize branch's condition stuck at 0                  no run sends an oversize
                                                                               reassembled frame that ends in
                                                                               an accepted beat
20   rgmii_rx: data_valid stuck at 1 in the start of a frame                   no run starts a frame without
                                                                               data
21   port_counters: a pending count's own turn stuck at 1                      behind its new clock gate the
                                                                               count loses only a second event
                                                                               within one 25-cycle turn, which
                                                                               no run makes; without the gate
                                                                               it lost every count
27   the stream table wrapper: the read enable no longer excludes writes       no run reads the stream table in
                                                                               the cycle of a write
93   mac_rx: packet_error on a flush or cut (control)                          listed since sign-off 04
103  rx_writer: the job pop while the walker is busy (control)                 listed since sign-off 04
106  mac_merge_tx: verify attempt count (control)                              caught only by make
                                                                               verify-failure, outside sign-off
107  stream_filter: meter_enable loses its reset (control)                     the meters are enabled by the
                                                                               host before use in every run
===  ========================================================================  ================================

The reasons in the last column come from reading the change and the runs of design.json; no run was made to
confirm them. Each of the nine wants a new testbench case, and the testbench is locked for release 1.1 (it must equal the
locked copy, which sign-off's lock check confirms), so none was added. The check stays failed, and the
release is blocked on it until the testbench can change. Mutant 21 shows a real weakness that the gating
brought: the counting of two events on one counter between its turns is no longer exercised in a way that a
fault would show.
