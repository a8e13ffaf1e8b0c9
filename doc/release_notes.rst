tsn_controller release 1.3
==========================

Release 1.3 is release 1.2 with the reassembly wait of the receive merge
mended, laid out again as layout run 24 in release 1.0's core, outline and
pins. It is the design of commit 58f0f5f (RTL, flow, constraints, testbench
and views). ``make signoff`` with the release bars in a clean clone of that
commit (sign-off 15, runs/signoff_15_release.rst) rebuilt layout run 24 byte
for byte and gave SIGNOFF PASS with 32 checks and all 63 faults caught. The
record's figures were renewed on layout run 24 by a run of the checks that
make them with ``--record``. Release 1.2 (commit e0701a4, below) stays
buildable and named.

What changed
------------

* After a reassembly error the preemptable receive context waits for the next
  SMD-S keyed on the frame that was in progress, or on the SMD-C's own frame
  when none was. Its later SMD-C are dropped without counting. An SMD-C of
  any other frame during the wait is one more assembly error, and the wait
  then belongs to its frame. Before, an SMD-C of another frame in the middle
  of a frame keyed the wait on its own number, so the next SMD-C of the
  discarded frame counted RX_ASSEMBLY_ERRORS a second time. The reference
  model follows, and the specification, the interface's RX_ASSEMBLY_ERRORS
  row and the model's decisions state the same rule.
* The ECO round's SRAM clock step keeps its previous master in a variable of
  its own. On the first trial of the new netlist it had overwritten the
  round's table of cells, so the round routed every net again.
* The route stage's late clock step works to a spread of 0.15 ns on global
  routes (0.30 ns before) and passes over a leaf whose clock path has nothing
  left to strengthen. Without this, clk_core insertion reached 2.710 ns (func)
  and 2.756 ns (shift) at the slow corner.
* The ECO round aims the SRAM clock slew at 0.30 ns (0.45 ns before). At
  0.44 ns a macro's hold times grew to 1.1 ns, and the round's hold repair put
  ten delay cells on its inputs, which then missed setup by 0.5 ns.

The netlist has 99,700 logic cells and 26,957 registers. Layout run 24
(runs/24_wait_key.rst) closes every timing and clock target in both modes at
every corner after the ECO round, at 59.3% utilization.

Testbench
---------

The errors run sends, on both ports at once, a 600-byte preemptable frame in
four mPackets whose second carries SMD-C3 where frame 2's SMD-C belongs. It
expects one RX_ASSEMBLY_ERRORS, four RX_FRAGMENTS and nothing delivered, then
a good frame. On release 1.2 it counts two errors on each port. The faults
check plants the old keying as ``wait_keyed_on_other_smd_c``. In sign-off
15's bench check the twelve runs took 142 s in all, against sign-off's
guidance of 40 s; this is not met and stays listed.

Figures
-------

==========================================  ==============  ==============  ==============
Worst slack, ns (sign-off 15)               slow            typical         fast
==========================================  ==============  ==============  ==============
setup, functional                           +0.064          +0.092          +0.113
hold, functional                            +0.077          +0.144          +0.112
recovery, functional                        +3.935          +5.546          +6.441
removal, functional                         +2.213          +1.352          +0.882
setup, shift                                +4.163          +5.749          +6.645
hold, shift                                 +0.338          +0.201          +0.112
setup, capture (our capture check)          +4.161
hold, capture (our capture check)                                           +0.092
==========================================  ==============  ==============  ==============

==================================================  ====================================================
Target                                              Result (layout run 24)
==================================================  ====================================================
clk_core 117.5 MHz, func and shift                  met at every corner (table above, sign-off 15)
RGMII transmit lanes within ±300 ps of TXC          -211 to +125 ps slow, -84 to +56 ps fast
RGMII receive setup and hold                        at least +600 ps setup and +524 ps hold
TXC duty cycle 45 to 55%                            49.5 to 50.9% slow, 49.8 to 50.4% fast
Port flop skew ≤ 150 ps                             func 128 ps slow, 53 ps fast; shift 139 ps slow,
                                                    64 ps fast
clk_core skew ≤ 0.6 ns                              0.456 ns slow, 0.179 ns fast
clk_core insertion delay ≤ 2.7 ns                   func 2.634 ns slow, 1.036 ns fast; shift 2.680 ns
                                                    slow, 1.057 ns fast
Reset recovery, removal and capture bound ≥ 2 ns    at least +2.178 ns (removal, rxa), slow corner
Clock gate enables, both modes, both corners        setup at least +0.849 ns, hold at least +0.220 ns
SRAM read and input hold                            read at least +0.928 ns slow, hold at least
                                                    +0.164 ns fast
Power, functional workload (typical)                55.68 mW (goal at most 68 mW)
Power, shift workload (typical)                     55.0 mW
Static IR drop ≤ 3% per rail                        0.103% (1.24 mV) functional, 0.042% (0.51 mV) shift
Utilization                                         missed: 59.3% routed, in release 1.0's core
DRC and LVS                                         pass, main rules (sign-off 15)
Cells, about 95,000 (ceiling 190,000)               99,700 logic cells in the synthesized netlist; 26,957 registers
Die area at most 6.9 mm²                            6.75 mm², release 1.0's outline and pins
Line rate on both ports                             100% in the workload run
Test coverage, mutants                              coverage passes; mutants 28 of 30 in all, 17 of 20 in control (sign-off 15)
==================================================  ====================================================

Views
-----

``make views THREADS=8`` rebuilds every view into ``build/views``; the small
ones are committed in ``views/`` and compared by sign-off's rebuilt check. The
large ones of layout run 24 have these SHA-256 sums.

==================================  ==================================================================
File                                SHA-256
==================================  ==================================================================
``tsn_controller.gds``              ``3e53f0d21cf9bec7458450de71b4154023483fd3a4eba6837c52e61aa8f3f3d6``
``tsn_controller.v``                ``e00d34e01a54da6097644b32312e4d3d9aa519652c6a5f64eed17fa8579e8005``
``tsn_controller_slow.spef``        ``fd87534d87b6f395cbce7b4c73b7d4109cc45bf78000c2355753a46ad4ffa81a``
``tsn_controller_typ.spef``         ``c3ccaec84d03b5e8f24b9a982b8b6b9ad28c4a5589c722cc8bedcf851641b5d6``
``tsn_controller_fast.spef``        ``50d7c313ddeb35860757c2a759496ad306b5604bb13c5dbf5b798e86cc4c2c8d``
==================================  ==================================================================

Open
----

These items are listed in signoff/pending with their reasons.

* ``utilization``: 59.3% routed against 56%, in release 1.0's core. The
  mends of release 1.2 added about 9,700 cells, and 56% would take the die
  over its 6.9 mm² goal.
* ``verify_failure``, ``meter_vectors``, ``timestamp_set_cycle``,
  ``untested_rules``, ``rxc_slow_fault``, ``workload_tx_lengths`` and
  ``mac_survivors``, as at release 1.2.

One planted fault of release 1.2's mends is outside sign-off's faults list:
``short_piece_rereads`` is caught only by the gate latency assertion, which
stops the simulator. A frame already taken when the time of day steps forward
can still cross its gate's close. The ECO round's hold repair reads hold
misses at SRAM inputs (up to 0.96 ns on layout run 24) that our timer does
not see on the same edits; the round ends clean, and the cause is not known.


tsn_controller release 1.2
==========================

Release 1.2 is release 1.1 with transmission selection, gate control and two
receive faults mended, laid out again as layout run 23 with release 1.1's
flow, core, outline and pins, and with hand-off views that stand alone. It is
the design of commit e0701a4 (RTL, flow, constraints, testbench and views).
``make signoff`` with the release bars in a clean clone of that commit
(sign-off 14, runs/signoff_14_release.rst) rebuilt layout run 23 byte for
byte and gave SIGNOFF PASS with 32 checks and all 62 faults caught, and its
figures equal those that a whole run with ``--record`` on the same layout
(sign-off 12) wrote. The same run in the working tree at commit 9da1ce4,
before the selection run's last-boundary sweep on both ports and its fault,
also passed (sign-off 13). Release 1.1 (commit 4ea199b, below) stays
buildable and named.

What changed
------------

Each mend has a bench case that failed on release 1.1 and passes now.

* The head check discards a frame when 80 ns x (max(L, 60) + 24) + 160 ns
  exceeds the longest window of its class, exactly the frames that the fit
  check can never pass. The fit check keeps its margin of 160 ns (128 ns in
  the need and 32 ns in the time to close), which the specification now
  states. At the opening of a window the time to close is the whole open
  stretch less 32 ns, across entries and the cycle end. Before, a head frame
  up to about 13 byte times shorter than its window was never sent nor
  discarded and held its queue and its blocks.
* A held preemptable rest whose class has no window in the operating list
  that its next mPacket can use is dropped between mPackets (preempt_drop)
  and counted in TX_ABORTED. Nothing more of it goes on the line, so the link
  partner sees the next SMD-S as an assembly error. Before, it held the port's
  preemptable path until gate_enable was cleared.
* Offers pause for 15 cycles after every mPacket start (a resumed fragment,
  the first fragment of a frame that waited, verify and respond), not only
  after a take. Owed bytes take a legal boundary two bytes away or less as
  passed. No verify or respond mPacket starts in the cycle of an express take.
  Before, an express frame could be checked against owed bytes that did not
  yet count what was starting, and ended up to 6 us after its gate closed.
* After a forward step of the time of day, a switch made three or more cycles
  late loads no time to close, the step is seen in its own cycle, and the scan
  started at that switch loads the exact time to close when it has read the
  list. Before, a frame that no longer fitted the rest of its window was sent
  and ended up to 21 us after its gate closed, and after the first mend a
  frame that fitted waited a cycle.
* The entry behind an entry cut by a cycle end or a change (entry 0 of the
  running or the pending list) is kept ready, so a piece of a few ns switches
  within the 5-cycle gate latency. Before, the next entry came 6 to 8 cycles
  late and the gate latency assertion fired.
* Disabling the gates clears every class's close. This was found by reading
  the keep-ready path: a class closed in entry 0 behind a cycle end kept a
  close below zero across a disable, and a later list saw it before its base.
* RX_ASSEMBLY_ERRORS counts a frame's reassembly error once: the context drops
  the later SMD-C of that frame uncounted and counts an SMD-C of another frame
  once. The reference model follows.
* After a receive reset released in mid-frame, rgmii_rx waits for a real
  sample of an idle line, so the rest of the frame is never taken as a frame.

The netlist has 99,957 logic cells (90,284 at release 1.1). Layout run 23
(runs/23_mended_rtl.rst) closes every timing and clock target in both modes at
every corner after the ECO round, at 59.3% utilization in release 1.0's core.

The views' SDCs now stand alone. ``tsn_controller_{func,shift}_{slow,typ,fast}.sdc``
name the reference register pins and carry the figures that the project's
constraints compute when read, and ``tsn_controller_chip_side_{slow,fast}.sdc``
widen each transmit lane's window by the clock path that its flop shares with
the TXC flop, which a Liberty model cannot carry. The model under the
chip-side constraints times every lane as the lane table does, within 2.1 ps
(``make check-model``, with nothing taken off), and ``make
check-view-constraints`` proves each mode file equal to the project's
constraints on the layout. The integration notes describe both.

The interface and specification documents were corrected where a reader had
to guess: the mCRC octets on the wire, the assembly and CRC counters, the
802.3 attribute names, runts and oversize frames, N(c) above 1,518 bytes,
partial strobes of TIME_ADJUST and SERVO_OFFSET, the servo, gate_enable with
a change pending, a receive reset between fragments, the catch-up rate, the
express candidates, the TPID, RX_ER, the change lead time and the three-flop
reset synchronizer.

Testbench
---------

The bench has a new run, test=selection, with a live gate watch that fails
any frame or mPacket on either transmit line that ends after its class's gate
closed, and a check that every head frame leaves or is discarded. Its cases
are the head check at the longest window's limit on both sides (774 and 775
bytes in 64,000 ns, 74 and 75 in 8,000 ns), a held rest with a 3,000 ns and
with no window, express frames against a resume, around the last legal
boundary and beside respond mPackets, a forward step into a window, 20 ns
entry pieces, and the gates disabled around the switch into entry 0. The
errors and resets runs gained the reassembly error counted once and receive
resets released at every nibble value. Sign-off allows twelve runs, so the
test-mode clock phase moved to the end of the schedules run. The faults check
plants nine faults of the mends and three of the views. In sign-off 14's bench check the twelve runs took 145 s in all, against sign-off's guidance of 40 s; this is not met and stays listed.

Figures
-------

==========================================  ==============  ==============  ==============
Worst slack, ns (sign-offs 12 to 14)        slow            typical         fast
==========================================  ==============  ==============  ==============
setup, functional                           +0.057          +0.087          +0.109
hold, functional                            +0.078          +0.144          +0.090
recovery, functional                        +4.285          +5.722          +6.519
removal, functional                         +2.154          +1.316          +0.864
setup, shift                                +4.036          +5.641          +6.556
hold, shift                                 +0.342          +0.197          +0.090
setup, capture (our capture check)          +4.038
hold, capture (our capture check)                                           +0.086
==========================================  ==============  ==============  ==============

==================================================  ====================================================
Target                                              Result (layout run 23)
==================================================  ====================================================
clk_core 117.5 MHz, func and shift                  met at every corner (table above, sign-off 14)
RGMII transmit lanes within ±300 ps of TXC          -209 to +134 ps slow, -83 to +60 ps fast
RGMII receive setup and hold                        at least +537 ps setup and +515 ps hold
TXC duty cycle 45 to 55%                            49.5 to 50.9% slow, 49.8 to 50.4% fast
Port flop skew ≤ 150 ps                             func 124 ps slow, 51 ps fast; shift 147 ps slow,
                                                    66 ps fast
clk_core skew ≤ 0.6 ns                              0.337 ns slow, 0.153 ns fast
clk_core insertion delay ≤ 2.7 ns                   func 2.614 ns slow, 1.044 ns fast; shift 2.655 ns
                                                    slow, 1.063 ns fast
Reset recovery, removal and capture bound ≥ 2 ns    at least +2.125 ns (removal, rxb), slow corner
Clock gate enables, both modes, both corners        setup at least +0.856 ns, hold at least +0.252 ns
SRAM read and input hold                            read at least +0.807 ns slow, hold at least
                                                    +0.187 ns fast
Power, functional workload (typical)                56.09 mW (goal at most 68 mW)
Power, shift workload (typical)                     54.5 mW
Static IR drop ≤ 3% per rail                        0.085% (1.02 mV) functional, 0.043% (0.51 mV) shift
Utilization                                         missed: 59.3% routed, in release 1.0's core
DRC and LVS                                         pass, main rules (sign-off 14)
Cells, about 95,000 (ceiling 190,000)               99,957 logic cells in the synthesized netlist; 26,957 registers
Die area at most 6.9 mm²                            6.75 mm², release 1.0's outline and pins
Line rate on both ports                             100% in the workload run
Test coverage, mutants                              coverage passes; mutants 28 of 30 in all, 17 of 20 in control (sign-off 14)
==================================================  ====================================================

Views
-----

``make views THREADS=8`` rebuilds every view into ``build/views``; the small
ones are committed in ``views/`` and compared by sign-off's rebuilt check. The
large ones of layout run 23 have these SHA-256 sums.

==================================  ==================================================================
File                                SHA-256
==================================  ==================================================================
``tsn_controller.gds``              ``93a6a71419ec85f1744a7c95a989102640c0e86c8528c7bd67883d51527d03b6``
``tsn_controller.v``                ``b1bef5e2064931820cecf263a69d258dd380e4271f0174883ed2d8a21c4382e4``
``tsn_controller_slow.spef``        ``254e99b020b5c587936e18c1672ff7517328afb9d09700b309aaf33c5aa5080e``
``tsn_controller_typ.spef``         ``fe72100969f50008b58acec096c0c3437eba63fbb7a7b82f01b915c3420909fb``
``tsn_controller_fast.spef``        ``106c6003d181b1b1ad4a32e7ef9aeb63cdb94b56ae72b27ce2d1cdb12e444290``
==================================  ==================================================================

Open
----

These items are listed in signoff/pending with their reasons.

* ``utilization``: 59.3% routed against 56%, in release 1.0's core. The mends
  added about 9,700 cells, and 56% would take the die over its 6.9 mm² goal.
* ``verify_failure``, ``meter_vectors``, ``timestamp_set_cycle``,
  ``untested_rules``, ``rxc_slow_fault``, ``workload_tx_lengths`` and
  ``mac_survivors``, as at release 1.1.

One planted fault of the mends is outside sign-off's faults list:
``short_piece_rereads`` is caught only by the gate latency assertion, which
stops the simulator. ``boundary_at_two_bytes`` is caught by the selection
run's last-boundary sweep on both ports, in steps of three core cycles
(commit faf6257), and is in the list. A frame
already taken when the time of day steps forward can still cross its gate's
close.


tsn_controller release 1.1
==========================

Release 1.1 is the design of commit 4ea199b (RTL, flow, constraints, testbench
and views). A whole sign-off run with ``--record`` on its layout (sign-off 10)
gave SIGNOFF PASS, and ``make signoff`` with the release bars from a clean
clone (sign-off 11, runs/signoff_11_release.rst) gave SIGNOFF PASS with every
figure equal. The commits after it
add only records and documents, and the README names the release commit. It is release 1.0 with its power
recovered and its reset distribution planned: the same function, outline,
pins, supply straps and timing targets, and the workload power at the typical
corner down from 97.5 mW to 51.43 mW. Release 1.0 (commit 3f7127b, below)
stays buildable and named.

What changed
------------

Release 1.0 spent 94% of its power in the clock network: 11,690 registers
clocked on every cycle (54.4 mW in their clock pins) and 4,662 clock buffers
(34.4 mW), while each port moves one word every 37.6 core cycles. The record
of that analysis is runs/power_1_0.rst. Three changes recover the power.

* Registers that already loaded only under a condition (synthesis had given
  them an enable multiplexer) are now behind clock gates whose enable is
  exactly that load condition, unit by unit, with the existing clock_gate cell
  and its test convention (test_enable is scan_en, so every gate is open in
  shift; in capture the gates follow their enables). 5,619 register bits moved
  behind 245 new gates. Registers keep their names, and the whole netlist is
  proved equal to release 1.0's register by register, with clock gates taken
  as enables (``make equiv-release``).
* One gate above each table of gated entries (the 539 register lanes of the
  register file, the link entries of the six buffer managers and the queue
  entries of both ports, 9 gates) stops the entry gates' own clock between
  writes, so these units stop high in the tree.
* The clock tree is built from buf_2 leaves of up to 8 sinks within 100 um,
  in place of buf_8 and buf_16. The transmit domain's shift balance uses
  buffers instead of delay cells, and the SRAM clocks now lead the register
  mean by 0.1 to 0.2 ns (was 0.2 to 0.4 ns), so the clock targets hold with
  the gated branches. The core keeps release 1.0's size instead of being sized
  from the smaller netlist, so the outline and every pin stay where they were.

The layout also changed in ways that do not touch the netlist:

* Each reset domain has a planned tree, built by the place stage
  (``flow/reset_trees.tcl``): the bypass mux at the centre of the domain's
  reset pins, two delay cells, and buffers of fanout 8 placed by recursive
  bisection and sized for their load. Repair and the ECO round may resize but
  never restructure them. On release 1.1's first layout repair had built
  chains up to 44 buffers deep, and the core reset kept +0.168 ns of recovery
  and +0.150 ns on the capture bound at the slow corner.
* clk_core feeds its clock mux straight from the pin, as scan_clk does, the
  route stage strengthens the buffers of the latest gated branches on global
  routes, SRAM clock taps keep room under the fanout limit and stay within
  1.6 mm of their macro, and every input that meets only buffers keeps them.
  runs/reset_trees_run22.rst has the trials behind each.
* The timing model's input margin for the budgets' reference register is
  70 ps (was 30), after sign-off's pick was measured against ours on the
  layout (runs/model_reference_run21.rst).

Reset trees
-----------

Slow corner, func, from the bypass mux output (``make check-reset-trees``).
The target for each is at least +2.0 ns of recovery, removal and capture
bound.

==========  ======  ==================  ========  =======  =======
Domain      Levels  Insertion (ns)      Recovery  Removal  Capture
==========  ======  ==================  ========  =======  =======
core        7       2.253 to 3.144      +3.912    +2.575   +4.291
bus         5       1.643 to 1.973      +12.917   +2.885   +5.555
tx          5       1.866 to 2.375      +16.672   +2.406   +5.018
rxa         5       1.607 to 1.901      +17.257   +2.168   +5.826
rxb         5       1.624 to 1.937      +17.151   +2.234   +5.768
==========  ======  ==================  ========  =======  =======

On release 1.1's first layout (run 21) the core tree had 44 levels and 0.43 to
7.19 ns of insertion, and no domain had 2 ns of removal.

Testbench
---------

The bench gained three phases, appended to existing runs, each written from
the interface document: a bare SFD straight after a good frame on each port
(test=errors), a reassembled preemptable frame one byte over the receive limit
whose last byte comes in an accepted final fragment (test=errors), and a line
reset that cuts an express frame and the preemptable frame it interrupted, at
three points (test=resets). No earlier run, check, assertion, tolerance or
case was changed. They catch mutants 13, 20 and 21 of the draw that sign-off
makes from release 1.1's RTL. Six survivors keep a written argument instead of
a case (runs/bench_survivors.rst): 8, 27, 93, 103 and 107 change no output
that any input reaches, and 106 needs the 3.3 ms verify failure run (``make
verify-failure``), outside sign-off's runs. The mutants check caught
28 of 30 (93.3%) in all and 16 of 20 (80%) in control.

Against release 1.0 (``git diff --stat 3f7127b -- tb tests design.json``),
tb/ gained 111 lines in tsn_tb.sv and nothing else changed there, design.json
is unchanged, and tests/ gained the cases of the new own checks (the release
1.0 outline, the power table, the reset tree reports) and the faults of
release 1.1 (seven RTL fault patches rewritten against the gated RTL, the
model port fault at 80 ps, and the power table, scan description and outline
faults). The bench's twelve runs take 78.5 s of wall time in the simulator
as ``make sim`` builds it (75.6 s before the new phases) and 108 to 134 s in
sign-off's bench check (sign-offs 10 and 11, at -j 8 and -j 12), against
sign-off's guidance of 40 s for all runs; this is not met and stays listed.

Power by group
--------------

Sign-off's power check on the workload run at the typical corner, summed by
``scripts/reports/power_groups.py``:

=========================  ================  ================
Group                      1.0 mW (cells)    1.1 mW (cells)
=========================  ================  ================
Registers, every cycle     54.40 (11,690)    27.72 (6,071)
Clock buffers              34.38 (4,662)     15.17 (8,427)
Registers behind a gate     3.20 (14,145)     3.97 (19,764)
Other logic and buffers     3.12              3.03
Clock gates                 1.94 (1,002)      1.09 (1,256)
SRAMs                       0.45              0.45
Total                      97.49             51.43
=========================  ================  ================

By unit, registers and clock gates (both ports summed), the largest savings are
mac_merge_tx 6.69 to 2.54 mW, stream_filter 7.51 to 4.19, rx_writer 4.95 to
2.04, register_file 4.40 to 1.03, host_egress 2.54 to 0.32 and time_servo 2.47
to 0.27 (runs/power_1_1.rst has every unit, on layout run 21). What still runs
on every cycle is 27.7 mW: registers that load on every cycle (meter, time and
credit pipelines) and enable words whose load condition is a late path, comes
from clk_bus or is true in most cycles. The reset trees do not switch in the
workload.

Shift power is 52.2 mW (54.5 mW at release 1.0) with a static IR drop of
0.044% (0.52 mV). Every clock gate is open in shift, so gating saves nothing there.

Figures
-------

==========================================  ==============  ==============  ==============
Worst slack, ns                             slow            typical         fast
==========================================  ==============  ==============  ==============
setup, functional                           +0.064          +0.091          +0.112
hold, functional                            +0.077          +0.144          +0.109
recovery, functional                        +3.960          +5.553          +6.446
removal, functional                         +2.189          +1.339          +0.880
setup, shift                                +4.092          +5.704          +6.578
hold, shift                                 +0.343          +0.198          +0.109
setup, capture (our capture check)          +4.068
hold, capture (our capture check)                                           +0.061
==========================================  ==============  ==============  ==============

==================================================  ====================================================
Target                                              Result (layout run 22)
==================================================  ====================================================
clk_core 117.5 MHz, func and shift                  met at every corner (table above, sign-offs 10 and 11)
RGMII transmit lanes within ±300 ps of TXC          -211 to +125 ps slow, -84 to +56 ps fast
RGMII receive setup and hold                        at least +490 ps setup and +488 ps hold
TXC duty cycle 45 to 55%                            49.4 to 51.0% slow, 49.7 to 50.4% fast
Port flop skew ≤ 150 ps                             func 117 ps slow, 48 ps fast; shift 118 ps slow,
                                                    57 ps fast
clk_core skew ≤ 0.6 ns                              0.580 ns slow, 0.210 ns fast
clk_core insertion delay ≤ 2.7 ns                   func 2.651 ns slow, 1.035 ns fast; shift 2.693 ns
                                                    slow, 1.054 ns fast
Reset recovery, removal and capture bound ≥ 2 ns    at least +2.168 ns (removal, rxa), slow corner
Clock gate enables, both modes, both corners        setup at least +0.716 ns, hold at least +0.207 ns
SRAM read and input hold                            read at least +0.899 ns slow, hold at least
                                                    +0.174 ns fast
Power, functional workload (typical)                51.43 mW (goal at most 68 mW), of it 16.3 mW in the
                                                    clock trees
Power, shift workload (typical)                     52.2 mW
Static IR drop ≤ 3% per rail                        0.077% (0.92 mV) functional, 0.044% (0.52 mV) shift
Utilization                                         56.6% routed, in release 1.0's core
DRC and LVS                                         pass, main rules (sign-offs 10 and 11)
Cells, about 95,000 (ceiling 190,000)               90,284 logic cells in the synthesized netlist; 25,835 registers
Die area at most 6.9 mm²                            6.75 mm², release 1.0's outline and pins
Line rate on both ports                             100% in the workload run
Test coverage, mutants                              coverage passes; mutants 28 of 30 (93.3%), 16 of 20 (80%) in
                                                    control
==================================================  ====================================================

Views
-----

``make views THREADS=8`` rebuilds every view into ``build/views``; the small
ones are committed in ``views/`` and compared by sign-off's rebuilt check. The
large ones of release 1.1 have these SHA-256 sums.

==================================  ==================================================================
File                                SHA-256
==================================  ==================================================================
``tsn_controller.gds``              ``fe01d8531ef5828ef8076ed4d7b8c1a9f63766fa7ad9fdce540a3e511cee481e``
``tsn_controller.v``                ``17aacf2005d40e83b98994696081d751fbb106ce89724a3345a6a49ac6710c59``
``tsn_controller_slow.spef``        ``a01698e00dc28635a22bd3a76a68e8b219dcec86a901df6aa43d0818dcadf405``
``tsn_controller_typ.spef``         ``7386370735dc4afb90dd024f5faf41618e2709910500dab0754fb52be1d890b8``
``tsn_controller_fast.spef``        ``ecb8af8c503d445d945baa14589e903a84a5befc5e9e2cfe85bcbe0c4e9533e1``
==================================  ==================================================================

Timing model
------------

The timing model is timed against flat timing from the block's reference
registers, and its host stream and AXI4-Lite input checks carry a margin for
the driver into a lumped pin load and for the reference register that
sign-off's constraints pick with their parasitics read (70 ps), so no arc
reads better than flat timing at any port (``make check-model-ports``, every
port, both corners, setup and hold), and sign-off's pick lies within the
margin (``make report-reference-spread``). The pessimism that is left is
listed with its size in ``scripts/checks/model_pessimism.txt``.

Resets in test
--------------

The five reset ports must be held high through shift and capture, and changed
only while scan_clk is stopped, at least one scan_clk period before its next
edge. Scan patterns therefore do not test the reset synchronizers; the
functional testbench does. The integration notes and the scan description
state this.


tsn_controller release 1.0
==========================

Release 1.0 is commit 3f7127b. It holds the RTL, the flow and the
hand-off views of layout run 20, the ECO round (stage 6_eco) of the netlist
synthesized from the RTL of commit d2f49f1 by the flow of commit 6896957. The
flow rebuilds that layout bit for bit at 8 threads: a clean rebuild of
commit 0534bdb (synthesis to the ECO round's views, 8 minutes) gave the same
DEF, netlist, Liberty and SPEF files, byte for byte, as the build that was
signed off. A clean clone of commit 3f7127b gave SIGNOFF PASS in ``make signoff``
with ``--release`` (sign-off 06, runs/signoff_06_release.rst), and the README
gives its time and thread count.

Views
-----

``make views THREADS=8`` builds every view into ``build/views``. The small ones
are committed in ``views/``, and sign-off's rebuilt check compares each of
them with a fresh one on every run. The large ones are rebuilt and have these
SHA-256 sums.

==================================  ==================================================================
File                                SHA-256
==================================  ==================================================================
``tsn_controller.gds``              ``f7a3f75d35bba778f9c7a52e7a4664db2638b4a71b35632c3ac0d287ddb2f38c``
``tsn_controller.v``                ``b786f3892e9e5bcbf4368135e1c2b204e70f8fcb7cfb43953312c32ce5b7972a``
``tsn_controller_slow.spef``        ``d8e5178a7e754686ed848c77cb17399c606c419f327e9b1fca8fd353fe4fa1a3``
``tsn_controller_typ.spef``         ``d56eab60a8ff91f06d5ad07d3c86a74e207ffb5985b95440d4d69d11dca68a33``
``tsn_controller_fast.spef``        ``8a676036655a94ecc7e84abb8ec037b3f8ab30f0b88ed3d25b66610501a3d401``
==================================  ==================================================================

==================================  ==========================================================================
Committed view                      Contents and its own check
==================================  ==========================================================================
``tsn_controller.lef``              outline, signal pins as placed (Metal2, north and south edges), VDD and
                                    VSS on the 40 TopMetal1 straps each, obstructions on Metal1 to Metal5
                                    and TopMetal1 except pin access; ``make check-lef`` against the DEF
``tsn_controller_*.lib``            timing models at the slow, typical and fast corners, with the RGMII, host
                                    stream and AXI4-Lite arcs and checks and the clock insertion delays;
                                    ``make check-model`` against the lane tables
``tsn_controller_func.sdc``         the constraints of the functional mode, as sign-off reads them
``tsn_controller_shift.sdc``        the constraints of the shift mode, as sign-off reads them
``tsn_controller_chip_side.sdc``    the chip's constraints around the timing model
``tsn_controller_scan.txt``         the eight scan chains for test generation; ``make
                                    check-scan-description`` against the scan flush run
``rgmii_lanes.rst``                 the per-lane RGMII tables at both corners
==================================  ==========================================================================

Each of the four checks is planted with a fault in sign-off's faults check (a
moved LEF pin, a model lane arc 20 ps slow, a chain one flop short and a stale
pin table), which must make it fail. The integration notes describe the views
and what the chip must provide.

Figures
-------

The figures below come from sign-off 05 on layout run 20 (runs/signoff_05_release.rst),
which sign-off 06 repeated exactly on the rebuilt layout, and from our own checks on
that layout. Timing is at the slow (1.08 V, 125 C),
typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners with 5% on-chip variation.

==========================================  ==============  ==============  ==============
Worst slack, ns                             slow            typical         fast
==========================================  ==============  ==============  ==============
setup, functional                           +0.065          +0.092          +0.113
hold, functional                            +0.079          +0.143          +0.085
setup, shift                                +3.390          +5.317          +6.370
hold, shift                                 +0.285          +0.180          +0.085
setup, capture (our capture check)          +3.351                          
hold, capture (our capture check)                                           +0.070
==========================================  ==============  ==============  ==============

==================================================  ====================================================
Target                                              Result
==================================================  ====================================================
clk_core 117.5 MHz, func and shift                  met at every corner (table above)
RGMII transmit lanes within ±300 ps of TXC          -210 to +122 ps slow, -84 to +55 ps fast (window
                                                    -250 to +150 ps after uncertainty)
RGMII receive setup and hold                        at least +403 ps setup and +521 ps hold
TXC duty cycle 45 to 55%                            49.4 to 51.0% slow, 49.7 to 50.4% fast
Port flop skew ≤ 150 ps                             func 110 ps slow, 49 ps fast; shift 136 ps slow,
                                                    63 ps fast
clk_core skew ≤ 0.6 ns                              0.480 ns slow, 0.191 ns fast
clk_core insertion delay ≤ 2.7 ns                   func 2.351 ns slow, 0.954 ns fast; shift 2.270 ns
                                                    slow, 0.919 ns fast
Power, functional workload (typical)                97.5 mW, of it 36.7 mW in the clock trees
Power, shift workload (typical)                     54.5 mW, of it 19.0 mW in the clock trees
Static IR drop ≤ 3% per rail                        0.097% (1.16 mV) functional, 0.038% (0.46 mV) shift
DRC and LVS                                         pass, main rules (sign-off); the extra rules,
                                                    run apart, found no marker
Cells, about 95,000 (ceiling 190,000)               98,154, of them 93,047 logic cells; 25,835 registers
Die area at most 6.9 mm²                            6.75 mm² (3,068.16 x 2,199.96 um)
Line rate on both ports                             100% in the workload run
Test coverage, mutants                              97.98% lines, 96.03% branches; 27 of 30 mutants
                                                    (90%), 17 of 20 in control
==================================================  ====================================================

Open at release
---------------

These items are listed in signoff/pending with their reasons. Sign-off does not
judge them, and none of them is a sign-off item.

* ``model_ports``: timed by the Liberty model, the host stream and AXI4-Lite
  outputs read 37 to 242 ps worse than flat and the host stream inputs up to
  19 ps worse at hold and 15 to 17 ps better at setup, so
  ``make check-model-ports`` fails. The outputs are pessimistic, and the
  host stream inputs keep over 2 ns of setup slack.
* ``untested_rules``: counter wrap is not exercised.
* ``mac_survivors``: two MAC-side mutants have no killing test.
* ``verify_failure``: the verify failure run lies outside sign-off's bench.
* ``timestamp_set_cycle``, ``rxc_slow_fault``, ``workload_tx_lengths`` and
  ``meter_vectors``: checks that rest on a reading of the bench, a testbench
  fault or directed runs in place of the workload or the model's vectors.

Known limitations
-----------------

* The SRAMs are black boxes to DRC and LVS, and their BIST is tied off.
* Sign-off's DRC runs the kit's main rules (590). One run with the extra
  rules as well (``make signoff-extra-drc``, 862 rules, 92 minutes at 4 jobs)
  found no marker on the release layout. Density is left to the chip's fill.
* A Liberty model carries no clock path shared between two arcs, so the
  model's transmit lanes read worse than the lane tables by the common-path
  credit that the tables list (171 ps slow, 74 ps fast).
* The twelve testbench runs take about 86 s, over sign-off's 40 s budget,
  which sign-off notes only.
* Capture mode is timed by our own check, outside sign-off.
