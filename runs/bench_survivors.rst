Testbench cases for the survivors of sign-off 07's mutant draw
==============================================================

Sign-off 07 drew its mutants from release 1.1's RTL. Its report gives 25 of 30
caught in all and 16 of 20 in control logic (the bars are 26 and 14), where the
sign-off 07 record and the README give 17 of 20. Nine mutants survived. We
added three phases to existing runs of the bench, and each kills one survivor
in a mutant run made by hand. The other six have no killing case, for the
reasons given below. The RTL and the draw are unchanged.

====== ======= ============================================================ ====================================
Mutant Draw    Change                                                       Outcome
====== ======= ============================================================ ====================================
13     all     mac_merge_rx (port B): the oversize branch no longer         killed, test=errors,
               clears accept                                                oversize_reassembled
20     all     rgmii_rx (port B): the packet start at a carrier end is      killed, test=errors,
               taken as if data were still valid                            bare_sfd_after_frame
21     all     port_counters (port B, TX_ABORTED): the count's own turn     killed, test=resets,
               stuck at 1                                                   line_reset_two_aborts
8      all     tx_queues (port A, class 1, entry 2): the entry is never     no input shows it
               reset
27     all     stream table wrapper: a write also reads                     no input shows it
107    control stream_filter: the slots' meter_enable is never reset        no input shows it
93     control mac_rx (port B): packet_error stays low on a flush or cut    no input shows it
103    control rx_writer (port A): the walker takes a job while it walks    no input found
106    control mac_merge_tx (port B): the verify attempt count never rises  needs 3 ms, outside the bench runs
====== ======= ============================================================ ====================================

The new phases
--------------

All three are appended to the end of an existing run, and no earlier case,
check or tolerance was changed.

``bare_sfd_after_frame`` (errors). The interface document's table of odd nibble
counts says that a delimiter followed by one nibble or none arrives as an
mPacket without data and FCS, and that an SFD of this kind counts in RX_RUNTS.
Each port now receives a good 64-byte frame, a bare SFD with no nibble behind
it and another good frame. RX_RUNTS must rise by 1 and both frames must arrive.
The odd nibble cases already sent a bare SFD, but only right after another bare
delimiter, whose own packet start is what the receiver then repeated.

``oversize_reassembled`` (errors). A received frame longer than 1,522 bytes
with FCS is oversize and is never delivered. Port B now receives a preemptable
frame of 1,519 bytes without FCS in two fragments, cut at byte 1,000, so the
byte over the limit comes in an accepted final fragment with a good FCS. A good
200-byte preemptable frame follows. RX_OVERSIZE must rise by 1, RX_ASSEMBLY_OK
and RX_FRAMES by 1 (the good frame), RX_ASSEMBLY_ERRORS by 0 and RX_FRAGMENTS
by 4. Before this, only port A had an oversize receive case, and only with an
express frame.

``line_reset_two_aborts`` (resets). A line reset cuts every frame in progress
on a port, and each cut frame counts once in TX_ABORTED. Port B runs with
preemption on (class 0 preemptable, no verify). A 200-byte class 0 frame
starts, a 100-byte class 7 frame preempts it, and rst_tx_n falls while the
express frame is on the line. TX_ABORTED of port B must rise by 2, TX_FRAMES of
port B by 0 and TX_ABORTED of port A by 0. The bench repeats this with the
reset 36, 40 and 44 bytes before the express frame's end. In the simulator,
the express frame's abort and the preemptable frame's abort then come 9, 1 and
7 cycles apart (found with a probe of the two abort events in a copy of the
bench that is not kept). Each port's counters are visited by one adder every
25 cycles, so two events this close on one counter fall between two visits.
The PHY model keeps the cut frame's first fragment open, so the phase clears
the model's assembly state after each reset.

Mutant runs
-----------

Each mutant was applied by hand to a copy of the branch's sources in the
build folder, with exactly one line changed. Where the draw names one instance
(port A or B), the changed line tests the instance's own name with
``$sformatf("%m")``, so the other port keeps its clean logic. The bench was
built against the copy with ``make -f mk/sim.mk sim-build BUILD=<folder>``,
and the run holding the case was started from the copy as
``<folder>/sim/bench +test=<run> +period_ns=8.51``.

The lines below come from runs that start from zero initial values, the
simulator's default. Sign-off's mutant runs start from all ones
(``+verilator+seed+1 +verilator+rand+reset+1``) on a netlist without the RTL's
assertions. From that start the RTL's own assertions fire at time 0 (seen in
rx_writer), so we repeated every run below from it with ``+verilator+noassert``
added. Each mutant failed with the same first BENCH FAIL line.

Mutant 13, rtl/mac_merge_rx.sv line 367::

   -          accept <= 1'b0;
   +          if ($sformatf("%m") != "tsn_tb.dut.u_port_b.u_mac_merge_rx") accept <= 1'b0;

test=errors fails::

   BENCH FAIL counter at 868696.5 ns: port 1 RX_ASSEMBLY_OK after an oversize and a good reassembled frame rose by 2, expected 1
   errors: 508 checks passed, 1 failed
   BENCH FAIL errors: 1 failed checks

Mutant 20, rtl/rgmii_rx.sv line 192::

   -            fifo_start <= held_start;
   +            if (high_half || $sformatf("%m") != "tsn_tb.dut.u_port_b.u_rgmii_rx") fifo_start <= held_start;

test=errors fails::

   BENCH FAIL counter at 721609.7 ns: port 1 RX_RUNTS after a bare SFD behind a frame rose by 0, expected 1
   errors: 508 checks passed, 1 failed
   BENCH FAIL errors: 1 failed checks

Mutant 21, rtl/port_counters.sv line 101::

   -      end else if (turn == 5'(k)) begin
   +      end else if (turn == 5'(k) || (k == 7 && $sformatf("%m") == "tsn_tb.dut.u_port_b.u_counters.g_pending[7]")) begin

test=resets fails at all three reset points::

   BENCH FAIL counter at 640203.0 ns: port 1 TX_ABORTED for an express and a preempted frame cut 36 bytes before the express end rose by 1, expected 2
   BENCH FAIL counter at 666788.3 ns: port 1 TX_ABORTED for an express and a preempted frame cut 40 bytes before the express end rose by 1, expected 2
   BENCH FAIL counter at 693169.3 ns: port 1 TX_ABORTED for an express and a preempted frame cut 44 bytes before the express end rose by 1, expected 2
   resets: 519 checks passed, 3 failed
   BENCH FAIL resets: 3 failed checks

On the branch's clean RTL all 12 runs end in BENCH PASS, from zero initial
values (``make sim``) and from the all-ones start with ``+verilator+noassert``.

Sign-off's mutated netlist
--------------------------

Sign-off 07 left its mutated netlist (the RTL as its front end reads it, every
drawn mutant behind a run-time switch) and the command that built its bench.
We rebuilt that bench with the branch's testbench, the same command into our
own build folder, except that its largest C++ file was compiled unoptimized, as
``make sim`` does. Each mutant was then switched on as sign-off's check does,
``+verilator+seed+1 +verilator+rand+reset+1 +test=<run> +period_ns=8.51
+signoff_mutant=<number>``, from the project's root.

========================== ======== =====================================================================
Mutant                     Runs     Result
========================== ======== =====================================================================
none                       all 12   pass
13                         errors   BENCH FAIL counter at 868696.5 ns: port 1 RX_ASSEMBLY_OK after an
                                    oversize and a good reassembled frame rose by 2, expected 1
20                         errors   BENCH FAIL counter at 721609.7 ns: port 1 RX_RUNTS after a bare SFD
                                    behind a frame rose by 0, expected 1
21                         resets   BENCH FAIL counter at 640203.0 ns: port 1 TX_ABORTED for an express
                                    and a preempted frame cut 36 bytes before the express end rose by 1,
                                    expected 2
8, 27, 93, 103, 106, 107   all 12   pass in every run (survives)
========================== ======== =====================================================================

The draw's own mutants 13, 20 and 21 are therefore caught by the new phases,
and the six others survive the branch's bench as they survived sign-off 07's.
This is not a run of sign-off's mutants check, which was not run, so the
draw's score on the branch is not confirmed.

Survivors without a case
------------------------

The arguments come from reading the RTL. We also applied mutants 8, 27 and 107
by hand as above and ran all 12 runs of the branch's bench on each, from zero
initial values and from the all-ones start with ``+verilator+noassert``. From
the all-ones start the entry of mutant 8 and the meter_enable bits of mutant
107 hold a value other than their reset value through the first reset, which is
the input that a lost reset needs. Every run passed. That supports the
arguments but proves nothing, and no formal proof was run.

Mutant 8 (a queue entry never reset). An entry loads only on a push into it.
After a reset the pointers and the count start at 0 and entries fill in order,
so an entry is the head of a non-empty queue only after a push has written it.
The stale entry does show on head_descriptor while the queue is empty and its
read pointer stands at it, and tx_select works out that head's figures and may
mark it ready. None of it is used: eligibility and discard need the queue not
empty, the head ready and no head change, and a push into an empty queue
raises head_changed in the next cycle, which clears head_ready and blocks the
one cycle in which the queue already reads not empty. A visit that read the
old head in the cycles around the push is not loaded. The offer registers take
the head of the class picked, and class 0 when none is eligible. The discard
walker reads a head only on a discard.

Mutant 27 (a stream table write also reads). With the read enable raised
during a write, the macro does a write-through read, and three cycles later
the wrapper's read data register holds the written word. The stream filter
reads that register only in a cycle whose tag marks the return of one of its
own reads: a key of the sweep, an action word or a host read, and a write sets
no tag. The memory takes one access per cycle, so the cycle that shows the
written word has no tag, and any later read replaces the word before its own
tagged cycle. The macro's contents are written as before. The qci run already
writes the table while frames are looked up (the interface document's stream
table write during lookups: the lookup uses the old or the new entry), and the
mutant passes it.

Mutant 107 (meter_enable of the lookup slots never reset). A slot's
meter_enable is cleared by every lookup request and loaded when the slot's
action word returns. It is read only in the slot's READY state, which a slot
reaches only through a request. A value held across a reset is therefore
always replaced before it is read. It is not a register that AXI4-Lite can
read, so a sweep of reset values after a mid-run reset cannot see it either.

Mutant 93 (packet_error stays low on a flush or cut). On a flush or a cut
mac_rx ends the open packet with packet_fcs_ok and packet_mcrc_ok both 0.
mac_merge_rx reads packet_error only together with a good FCS or mCRC, or
ORed with a bad FCS, so its value at that packet end changes nothing, and
every later packet end sets it anew. This is the argument of the pending row
mac_survivors, and a re-reading found no other reader.

Mutant 103 (the walker takes a job while it walks). Walker jobs come from
frame ends, from an express frame that takes a preemptable frame's first
block, and from filter drops. A filter verdict needs the frame's length, which
arrives at the frame's end, so a filter drop follows its own frame's end
within the meter round and the header writer's wait. Events of one line are
at least 20 byte times (188 cycles) apart, and a walk lasts at most 32 cycles.
We found no input that puts a second job in the queue during a walk, and the
pending row's argument stands.

Mutant 106 (the verify attempt count never rises). MERGE_CTRL.verify_time is
1 to 128 ms, and 0 acts as 1, so the documents allow no verify wait below
1 ms. The clean design and the mutant both send a new verify mPacket after the
first and the second time-out, and they differ only at the third, about 3 ms
after verify starts, where the clean design reports failed. That is several
times the length of any run of the bench, whose longest run simulates under
1 ms. ``make verify-failure`` (3.3 ms) catches it, and the pending row
verify_failure stands.

Wall time
---------

Each run was started as ``make sim`` starts it, from zero initial values. The
bench of commit db6612f (before) and that of commit 6842afd (after) each ran
all 12 runs twice, the four sequences at once, each on its own core. The table
gives the mean wall time of the two and the simulated time. Only
resets and errors gained simulated time. The other differences are the spread
between samples, which reached 1.7 s (gates).

============ ============ =========== ============ =========== ==========
Run          Before (s)   After (s)   Difference   Simulated   Simulated
                                                   before      after
============ ============ =========== ============ =========== ==========
workload     3.82         3.77        -0.05        216 us      216 us
max_frames   6.66         6.50        -0.16        435 us      435 us
gates        12.00        12.31       +0.31        811 us      811 us
shapers      7.46         7.55        +0.09        533 us      533 us
qci          9.18         9.00        -0.18        597 us      597 us
timestamps   6.70         6.27        -0.43        454 us      454 us
resets       8.38         9.38        +0.99        613 us      694 us
errors       9.92         11.68       +1.76        705 us      869 us
preempt      8.06         8.57        +0.51        616 us      616 us
config       2.83         2.90        +0.06        204 us      204 us
schedules    0.50         0.48        -0.02        36 us       36 us
scan_clock   0.08         0.07        -0.01        5 us        5 us
total        75.59        78.48       +2.89
============ ============ =========== ============ =========== ==========

The errors run gained 164 us, most of it the 1,519-byte frame (about 125 us on
the line), which no shorter frame can replace. The resets run gained 81 us for
its three reset points.

On the mutated netlist with no mutant on, sign-off 07's own bench (two samples)
and ours (one sample, at the same time on a third core) took 142.7 s and
154.3 s for all 12 runs. Of the 11.6 s, resets gave 2.9 s (18.2 s to 21.1 s)
and errors 4.4 s (19.3 s to 23.6 s). The runs whose simulated time did not
change read 0.2 to 1.1 s slower, which we put down to our unoptimized build of
the largest file. ``signoff run --only bench`` on the branch passed all 20
items, with the note that the runs took 115 s in all. All runs together stay
well over the 40 s that sign-off's bench check asks for, as they were before.

What was not run
----------------

Sign-off's gatesim, coverage and mutants checks were not run on this branch,
so the runs of the new phases on the synthesized and final netlists and the
draw's score are not known. With 13, 20 and 21 caught, the draw would catch 28
of 30 in all and still 16 of 20 in control. The testbench now differs from the copy that
sign-off's lock check compares with, so that check passes only once the copy
is renewed.

Sign-off 12's draw
------------------

Sign-off 12 drew its mutants from layout run 23's RTL. It caught 28 of 30 in all and 15 of 20 in control, one
more control mutant hung the bench, two were proved equivalent and three were set aside by rule. The mutants
check passed.

====== ======= ============================================================ ====================================
Mutant Draw    Change                                                       Outcome
====== ======= ============================================================ ====================================
93     control gate_control (port A): the pending list's entry 0 is never   killed by a case added after the
               read when a change is accepted                               run, in a mutant run by hand
8      all     tx_queues (port A, class 1, entry 2): the entry is never     no input shows it, as above
               reset
27     all     stream table wrapper: a write also reads                     no input shows it, as above
94     control mac_rx (port B): packet_error stays low on a flush or cut    no input shows it, as 93 above
104    control rx_writer (port A): the walker takes a job while it walks    no input found, as 103 above
107    control mac_merge_tx (port B): the verify attempt count never rises  needs 3 ms, as 106 above
====== ======= ============================================================ ====================================

The meter_enable mutant of the stream filter (107 above) was drawn again as control 108 and proved equivalent.

Mutant 93. The short-piece case of test=selection ran its change form (a list change 20 ns after a cycle
start) on port B only, so port A's fetch of the pending list's entry 0 was never needed there. The case now
runs both forms on both ports, and the change form reads GATE_STATUS in the fifth cycle after the new base is
reached, which must show the new list's entry 0. In a copy of the sources whose port A instance alone has the
fetch stuck off, built with the branch's bench, the run fails with the assertion disabled and from all-ones
initial values (``+verilator+noassert +verilator+seed+1 +verilator+rand+reset+1``)::

   BENCH FAIL gate latency at 1259611.9 ns: port 0: GATE_STATUS reads gates 0x0f in the fifth cycle after a
   20 ns cycle, expected 0xff of the new list's entry 0

The unmutated branch passes with the same options. This was not a run of sign-off's mutants check.

Sign-off 13 drew the same mutants from the same RTL with the bench of commit 9da1ce4. Its mutants check caught
28 of 30 in all and 17 of 20 in control: mutant 93 and the one that hung the bench in sign-off 12 were caught,
and 8, 27, 94, 104 and 107 survived with the outcomes above.
