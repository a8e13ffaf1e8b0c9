Sign-off 05: transmit count cases, and the release run
======================================================

The layout is unchanged from sign-off 04 (the ECO round of layout run 20; the
synthesis and layout stages were all up to date). What changed is the bench:
test=preempt now also sends frames of mixed lengths (64 bytes padded to 1,000
bytes with FCS, express and preemptable, one of them preempted) and checks
TX_FRAMES, TX_BYTES and TX_FRAGMENTS on both ports, and test=resets places a
transmit line reset at three points of a frame (hundreds of bytes before its
end, inside its FCS, and 18 to 20 bytes before its end) and checks the count
point that the interface document now states in its resets table. Four new
faults (41 in all) show each of these checks fail once.

Whole run on commit faffe66 at -j 10::

   PASS  bench        20 of 20 items passed, 284 s
   PASS  slack        39 of 39 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 614 s
   PASS  drc          3 of 3 items passed, 1312 s
   PASS  lvs          12 of 12 items passed, 1714 s
   PASS  ir           2 of 2 items passed, 1950 s
   PASS  gatesim      24 of 24 items passed, 1957 s
   PASS  mutants      2 of 2 items passed, 2567 s
   PASS  faults       41 of 41 items passed, 2242 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsn_controller: 31 passed; not applicable: frozen, rebuilt, levels

The layout figures equal sign-off 04's (setup +0.065 ns, hold +0.079 ns, power
97.5 mW, IR drop 0.097%, 98,154 cells). The mutant draw caught 27 of 30 in all
(90%, up from 86.7%) and 17 of 20 in control (85%). mac_tx's packet_sent moved
to the last data byte, a survivor of sign-off 04, is now caught by the reset
placed 18 to 20 bytes before a frame's end. Lines 97.98% and branches 96.03%
covered. The twelve bench runs took 86 s in all, over sign-off's 40 s budget,
which sign-off only notes (it slows gatesim and mutants).

Survivors of this draw: tx_queues queue 1 entry 2 never reset, rgmii_rx port
B data_valid stuck at 1 (start), the stream table's read enable during a
write, mac_rx packet_error on a flush or cut, rx_writer's job pop while the
walker is busy, and the verify attempt count (caught by make verify-failure in
CI). The reasons are those given in the sign-off 04 record.

The release run, ``signoff run --release`` at -j 10 on commit e1cda55 (the
same tree as faffe66 but for the wording of one project-own row in
signoff/pending), gave the same verdict with the release bars on::

   PASS  bench        20 of 20 items passed, 435 s
   PASS  slack        39 of 39 items passed, 456 s
   PASS  lvs          12 of 12 items passed, 1302 s
   PASS  drc          3 of 3 items passed, 1582 s
   PASS  gatesim      24 of 24 items passed, 2055 s
   PASS  mutants      2 of 2 items passed, 2581 s
   PASS  faults       41 of 41 items passed, 2342 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsn_controller: 31 passed; not applicable: frozen, rebuilt, levels

Its report marks the run as a release, and its figures equal the whole run's.
As in every run of this block, DRC ran the main rules only: sign-off notes that
the kit's extra rules are not run in a release of over 10,000 cells, and
density was not checked; the three SRAM types are black boxes to DRC and LVS
(the kit's views). The project's own rows in signoff/pending stay open
(counter wrap, the timestamp set-cycle reading, the slow-RXC fault, the
workload's transmit lengths, two MAC survivors, meter.hex unused and the verify
failure run outside sign-off); sign-off does not judge them.
