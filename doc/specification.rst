tsn_controller specification
============================

``tsn_controller`` is the two-port TSN end-station Ethernet controller of the
zone-controller SoC. It is built in IHP SG13G2 as one flat level of about
95,000 standard cells and nine SRAM macros, clocked at 117.5 MHz. Each port is
a 100 Mb/s RGMII MAC with IEEE 802.3br frame preemption, eight traffic-class
transmit queues scheduled by an 802.1Qbv gate control list, and 802.1Qav
credit-based shapers on four classes. Received frames pass 802.1Qci stream
identification, gating and metering. An 802.1AS time unit stamps frames in both
directions on both ports and is steered by a PI servo. The host moves frames
over two 32-bit AXI4-Stream interfaces and configures the block over a 32-bit
AXI4-Lite port.

What is seen at the ports and registers, with every format and number the
testbench needs, is in the interface document (tsn_controller interface). This
document explains how the block works inside and gives the rules that the RTL
implements. What the chip must provide is in the integration notes, and the
findings of the plan's review in the design review table.

Clocks and modes
----------------

============ ============================ ========= ===================== ==========================================
Clock        Source                       Period    Setup / hold unc.     Use
============ ============================ ========= ===================== ==========================================
clk_core     port clk_core (chip pad)     8.510 ns  0.256 / 0.05 ns       almost all logic
clk_bus      port clk_bus (chip divider)  17.020 ns 0.511 / 0.05 ns       axil_slave; synchronous 1:2 with clk_core
clk_tx       port clk_tx (reference pad)  40.0 ns   0.15 / 0.05 ns        rgmii_tx of both ports, asynchronous
txc_a, txc_b generated on the ports       40.0 ns   0.15 / 0.05 ns        forwarded TXC
rxc_a, rxc_b ports rxc_a, rxc_b (PHY)     39.996 ns 0.15 / 0.05 ns        rgmii_rx and rx_fifo write side
scan_clk     port scan_clk                40.0 ns   1.2 / 0.05 ns         shift mode only
============ ============================ ========= ===================== ==========================================

There are two modes. In functional mode test_mode and scan_en are 0. In shift
mode both are 1, and a clock mux (clock_mux) at the root of each of the five
functional domains (clk_core, clk_bus, clk_tx, rxc_a, rxc_b) selects scan_clk,
so every flop shifts on the scan clock at 25 MHz. No other clocks are created.

clk_bus and clk_core are timed against each other as synchronous clocks. They
enter at different ports and share no clock path, so there is no common-path
credit: with both trees near 2.7 ns of insertion, 5% OCV alone takes about
0.27 ns of hold. The clk_bus tree is therefore balanced to the clk_core tree
within 0.2 ns and hold buffering on every bus-to-core and core-to-bus path is
planned from the start. The crossings are timed at the closest pair of edges,
one clk_core period, with no timing exception.

Every other crossing is asynchronous and goes through a two-flop synchronizer
or a Gray-pointer FIFO made of them. Paths into a synchronizer's first flop are
bounded by one clk_core period (8.51 ns) as the specification's maximum delay,
not cut.

Resets
------

Each domain has an active-low reset port: rst_core_n, rst_bus_n, rst_tx_n,
rst_rxa_n and rst_rxb_n. A reset of one domain must never corrupt data that
another domain is taking from it. An asynchronous reset that clears the
sending flops of a crossing in the middle of a transfer can make the receiving
side capture a half-changed request or Gray pointer, so we sequence each reset
in functional mode:

1. The reset port is synchronized into its own domain by three flops, for
   assertion as well as release.
2. From that cycle the domain raises its "entering reset" signal to every
   domain it exchanges data with. Each of those synchronizes it (a timed path
   for the clk_bus and clk_core pair) and then stops taking anything from the
   crossing and holds its own side of the crossing (pointer copies, handshake
   state) in reset.
3. Only after the partners have had time to do so are the domain's own flops
   reset. The delay is counted in the domain's own clock.
4. On release the domain's "entering reset" signal falls one cycle before its
   flops are released, and each partner releases its side of the crossing when
   its synchronized copy falls, so both sides restart from empty pointers.

In shift mode (test_mode 1) the reset port drives both outputs directly and
asynchronously, so scan data in the synchronizer flops never resets a domain.
The reset wrapper therefore has a second output (entering reset) and a
parameter for the delay.

Delays and minimum lengths. The partner delay must cover the partner's
synchronizer (two of its edges plus one for the phase) and one cycle for it to
act, so four partner periods:

============ ================================ ========================= =============================================
Domain       Partners                         Delay before own reset    Minimum port low time
============ ================================ ========================= =============================================
clk_core     clk_bus, clk_tx, rxc_a, rxc_b    20 clk_core (4 x 40 ns)   3 + 20 + 2 = 25, set at 32 clk_core cycles
clk_bus      clk_core                         2 clk_bus                 3 + 2 + 2 = 7, set at 8 clk_bus cycles
clk_tx       clk_core                         2 clk_tx                  3 + 2 + 2 = 7, set at 8 clk_tx cycles
rxc_a, rxc_b clk_core                         2 rxc                     3 + 2 + 2 = 7, set at 8 rxc cycles
============ ================================ ========================= =============================================

The three terms are the own synchronizer with its phase uncertainty, the
partner delay, and two cycles with the own flops in reset. The interface
document gives the same figures in every clock the reset must clear. Because
assertion is synchronous, a domain's clock must run while its reset is low.

The clk_bus to clk_core handshake (second review, case 3). axil_slave holds a
request with address, data and strobes in clk_bus flops and flips a request
toggle; register_file in clk_core samples the toggle and the fields, carries
out the access and returns an acknowledge toggle with read data. When rst_bus_n
is asserted alone, the bus side's entering-reset signal reaches the core one
clk_core cycle later. From then on the core ignores a new toggle, finishes an
access it has already taken, and does not send its acknowledge. The bus flops
that hold the request are cleared two clk_bus cycles after the entering-reset
signal rose, so the core never samples them while they change. A write either
happens completely or not at all. When rst_core_n is asserted alone, the core's
entering-reset signal makes the bus side stop accepting accesses and answer an
access in flight with SLVERR, before any core flop is cleared.

Each reset, alone, does what the interface document lists at the ports. Inside
the block:

* rst_core_n clears every register, queue, buffer manager, counter and the
  time of day. The tx_fifo read side (clk_tx) sees the core entering reset,
  ends a frame in progress with TX_ER and sends idle. The rx_fifo write sides
  drop what they receive.
* rst_bus_n clears only axil_slave. The core keeps its configuration and
  traffic runs on.
* rst_tx_n clears rgmii_tx of both ports and the read sides of both tx_fifos.
  The core side of each tx_fifo empties and then accepts and discards bytes
  while the transmit side is in reset, so mac_merge_tx finishes the frame in
  progress, frees its blocks and counts it in TX_ABORTED, and tx_select starts
  no new frame until the transmit side is back. A frame taken during this time
  gives no timestamp.
* rst_rxa_n (rst_rxb_n) clears rgmii_rx and the rx_fifo write side of its port.
  The core side aborts the frame whose mPacket is being received at the reset
  (RX_ABORTED), cancels its lookup and frees its blocks. A preemptable frame
  that waits between fragments is kept in mac_merge_rx, continues with its next
  SMD-C and is delivered whole. After the release rgmii_rx waits for a cycle
  with RX_CTL idle before it takes a frame.

Transmit path
-------------

Host ingress
~~~~~~~~~~~~

host_ingress serves both ports from the single s_axis_tx stream and takes one
word per cycle. Each beat is registered at the port and handled in the next
cycle, so no port drives the room and allocation logic. On the first beat of a
frame it reads port, class and timestamp request from TUSER, chooses the
express or preemptable TX buffer of that port from PREEMPTABLE_CLASSES, and
checks room. With room it reserves one descriptor of the queue and N(c)
blocks of that buffer, enough for the longest frame the class accepts (N(c) is
defined in the interface document, second review, case 5). Blocks are then
taken from the reservation one at a time, at each 16-word boundary, and
written at word {block, offset} with the first frame byte in bits [7:0] of
word 0. After tlast the frame's length and tkeep are checked, the descriptor
is pushed, and the blocks that were reserved but not used return to the
pool. A frame that fails a check frees the blocks it took and its
reservation. The space bits are computed from the registered counts (free blocks, class blocks, reserved blocks, free descriptors) and
already count the first beat being handled, so a reservation appears on
s_axis_tx_space two cycles after the first beat. A first beat is admitted on
the registered space bit of its queue. The exact timing, which the host relies
on, is in the interface document.

Because the reservation is taken at the first beat, a frame that was offered
with its space bit set never finds the buffer short later in the frame, and
back-to-back frames to one buffer never see a stale bit.

Descriptor (26 bits, as in the package): [25] buffer (0 express, 1
preemptable), [24:20] first block, [19:9] length in bytes, [8] timestamp
request, [7:0] sequence number. Each descriptor records its buffer, so a
change of preemption status never makes a queued frame read the wrong buffer
(review R11).

Buffers and the buffer manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 512 x 32 buffer holds 32 blocks of 16 words (64 bytes). buffer_manager
keeps a free bitmap, a 32-entry table of next-block links and a count of
blocks in use per class. A frame is a chain of blocks that starts at its first
block. mac_merge_tx frees each block as soon as it has read its last word, so a
1,518-byte frame (24 blocks) can be loaded while the previous one drains,
although two such frames do not fit in 32 blocks at once.

A block freed in one cycle can be allocated from the next cycle on, never in
the same cycle, so the two-port macro never sees a read and a write of one
address in one cycle.

Queues and the head check
~~~~~~~~~~~~~~~~~~~~~~~~~

tx_queues holds, per port, eight FIFOs of QUEUE_DEPTH descriptors. Before a
head descriptor is offered to selection it is checked against the class's
current settings (second review, case 1). A head frame is discarded when:

* its length exceeds the class's current MAX_SDU (the register may have been
  lowered after the frame was queued), or
* an operating gate list is running and the frame can never pass the fit
  check in any window of its class, that is, 80 ns x (max(L, 60) + 24) +
  160 ns exceeds the longest window of its class in that list (the frame
  padded to 60 bytes with its preamble, SFD, FCS and IFG, and the fit check's
  margin).

A discarded frame is counted in TX_DISCARD_QUEUED, its descriptor is popped
and its blocks are freed by a walker through the buffer manager's second free
port, one block per cycle. Without this check such a frame would wait at the
head of its queue for ever and block every frame behind it and its blocks.

The longest window of a class is computed by gate_control in one pass over
the operating list after each configuration change takes effect: the longest
stretch of open time within a cycle, where a stretch at the end of the cycle
joins one at its start. A class that is open in every entry has no limit. The
check is not applied until the pass has finished (at most about 180 cycles
after the change).

Gate control
~~~~~~~~~~~~

gate_control runs the 802.1Qbv schedule of its port from the operating half
of its gate-list memory. Entry ends are absolute times of day. While one entry
runs, the next entry is already read, and a scan reads the list ahead from the
next entry for one whole cycle to find, for each class, when its gate next
closes. A configuration change that is pending within the scanned range counts
as a close of every gate. The results are the per-class time to close, kept
32 ns short of the remaining open time in units of 16 ns, rounded down, and
saturating at 2^18 ns, which is longer than any frame plus the bytes it can
be owed. At the opening of a window the time to close is the whole open
stretch less 32 ns, joined across entries and the cycle end, so the longest
window and the largest time to close agree. A window that the schedule reaches
late (three cycles or more after the running entry's end was reached), as in
the catch-up after a forward step, loads nothing at its switch. Its classes
read a lower time to close until the scan started at that switch has read the
whole list (the list length plus about 6 cycles), and their remaining open
time less 32 ns from then on. A frame already taken when the time of day steps
can still cross its gate's close. Disabling the gates sets every time to close to
its saturated value.

Gate latency. The end of an entry is compared with the time of day in cycle 1,
the prefetched gate states are loaded in cycle 2, and selection uses them in
cycle 3. This is within the 5-cycle limit (42.6 ns, inside the 50 ns allowed
against the schedule).

Minimum entry interval. The scan for the entry after next must finish while
the current entry runs. It reads at most 128 entries. The host may take at
most one gate-list cycle in four, so the scan reads at least three entries in
four cycles and needs at most 171 cycles, plus 3 cycles of read latency and a
few to load the results: about 180 cycles, or 1.53 us. We set the minimum
entry interval to 2,048 ns (241 cycles). A shorter interval in the list acts as
2,048 ns, and a cycle time below 2,048 ns is refused.

A cycle end or a change can still leave a piece of an entry a few ns long. The
entry behind such a cut is always entry 0 of the running or of the pending
list, so it is kept ready before the cut entry starts: behind an entry that
ends the cycle the scan's second word is entry 0, and the pending list's
entry 0 is read once when a change is accepted, with its end worked out from
the base time. The switch after a short piece then needs no read and keeps
the gate latency.

Hold and release (second review, case 2). A preemptable frame that was
started may be preempted by express frames and find its gate closing before
it can finish. tx_select drives preempt_hold to mac_merge_tx as follows:

* preempt_hold is 1 while the gate of the class of the unfinished preemptable
  frame (preempt_class) is closed;
* preempt_hold is 1 while that class's time to close is less than
  preempt_continue_bytes + 2 byte times plus 128 ns, which with the time to
  close kept 32 ns short is the fit check's 160 ns margin.

preempt_continue_bytes is reported by mac_merge_tx. It is the number of bytes
until the line would be free if the preemptable frame were not cut at its next
legal boundary but at the following decision point (the next legal boundary
after it, or the end of the frame when none is left), with everything in front
of it: bytes in the TX FIFO, the rest of an express frame in progress and its
IFG, the preamble and SMD-C of a fragment still to be resumed, and the mCRC or
FCS. mac_merge_tx cuts the fragment at a legal boundary whenever preempt_hold
is 1 there, and does not resume a preempted frame while preempt_hold is 1. The
decision reaches mac_merge_tx within 5 cycles, less than one byte time, so the
2-byte margin covers it. The result is that no byte of a preemptable frame,
mCRC included, is on the wire while its class's gate is closed, and a
preempted frame resumes only when its gate is open and a legal fragment fits.
This adds preempt_continue_bytes[11:0] to the mac_merge_tx outputs of the
working interface. TX_HOLDS counts the rising edges of preempt_hold while a
preemptable frame is unfinished.

Drop. A held frame whose class has no window in the operating list that its
rest can use would keep the preemptable path waiting for ever, as a queued
frame would without the head check. tx_select therefore drives preempt_drop
while the longest windows of the operating list are valid and the frame's
next mPacket could not pass the hold check even at the opening of the longest
window of preempt_class, that is, when 80 ns x (preempt_resume_bytes + 2) +
128 ns exceeds that window less 32 ns. preempt_resume_bytes, from
mac_merge_tx, is the preamble and SMD-C with its fragment count, the data to
the following decision point, the mCRC or FCS and the IFG of that mPacket on
an idle line. Like the offers, the decision waits 15 cycles after each take
and mPacket start. mac_merge_tx acts on it only while preempt_hold is 1 and
the frame is between mPackets or not yet started: it reads out the rest
without sending it, frees its blocks and counts the frame in TX_ABORTED.
Nothing more of the frame goes on the line, so the link partner sees the next
SMD-S while the frame is unfinished, counts an assembly error and discards
what it holds. The windows are not valid while gate_enable is 0 or while a
new list's windows are measured, so gate_enable 0, or a later list that opens
the class long enough, lets the frame resume.

Credit-based shapers
~~~~~~~~~~~~~~~~~~~~

Each port has four shapers, each following one class chosen by register. One
credit_shaper unit per port holds their four credits and moves them in turn
through one datapath, so each credit steps every fourth cycle by four times its
slope. The credit rules are in the interface document. tx_select receives only
the sign of each class's credit, registered.

Transmission selection
~~~~~~~~~~~~~~~~~~~~~~

tx_select decides in one cycle, from registered inputs only, one express and
one preemptable candidate per port. A class is eligible when its queue head is
valid and has passed the head check, its gate is open, its frame fits, and its
shaper (if any) has credit 0 or more. The highest eligible class wins in each
of the two sets. An express head is offered on the express side, a
preemptable head on the preemptable side. Express candidates go first, also
while preemption is inactive.

The fit check (review R7, second review case 4). A frame of length L of class
c fits when

    80 ns x (owed_bytes + 12 + 8 + max(L, 60) + 4) + 128 ns  <=  time to close of c

with the time to close 32 ns short of the remaining open time, so a frame
needs 160 ns of margin in all. The 128 ns cover the refresh of the time to
close (once every eight cycles, two cycles to selection) and the take a cycle
or two after the offer. owed_bytes comes from mac_merge_tx and is the number of
bytes still to be sent before the line is free for a new frame: the TX FIFO
contents plus the rest of the frame in progress up to its next legal end, with
its mCRC or FCS. While a preemptable frame is being sent and preemption is
active, its next legal end is the next legal preemption boundary more than 2
bytes ahead, because an express frame will cut it there, and an offer reaches
mac_merge_tx up to 13 cycles after the figure. When preemption is inactive, or
for an express frame in progress, it is the end of the frame. The 12 is the IFG
and the 8 the preamble and SFD or SMD. owed_bytes follows a take or an mPacket
start four cycles later, so tx_select makes no offer in the cycle of a take or
mPacket start nor for 15 cycles after it. This covers a resumed fragment, the
first fragment of a frame that waited in mac_merge_tx, and verify and respond
mPackets, and mac_merge_tx starts no verify or respond mPacket in a cycle in
which it takes an express frame. A frame never ends after its gate closes.

Class order across the two paths (second review, case 6). If a class changes
from preemptable to express while one of its frames is unfinished in
mac_merge_tx, a later express frame of that class could overtake it. So
tx_select does not offer an express frame of class c while preempt_active is 1
and preempt_class is c. Within one class the queue is a FIFO, and a descriptor
for the other buffer waits behind the head, so every class leaves in the order
it was accepted.

Frames wait while MAC_CTRL.tx_enable is 0 or the transmit side is in reset.

MAC merge and MAC transmit
~~~~~~~~~~~~~~~~~~~~~~~~~~

mac_merge_tx takes the chosen descriptors, reads the buffers through their
read ports (3-cycle latency), follows the link table and frees each block after
its last word. It produces express frames and preemptable mPackets, and
mac_tx adds preamble, SFD or SMD, pad and CRC-32. When an express frame is
waiting and preemption is active, the preemptable frame is cut at the first
legal boundary. Verify and respond mPackets are sent between frames. The byte
stream enters tx_fifo, an asynchronous FIFO with Gray pointers into clk_tx.
rgmii_tx keeps the IFG, drives the nibbles on both edges and raises the SFD
event for the timestamp. TX_FRAMES and TX_BYTES count a frame when its last
byte has been written into tx_fifo.

802.3br rules used
~~~~~~~~~~~~~~~~~~

==================== ==========================================================================================
Item                 Rule
==================== ==========================================================================================
Express frame        preamble of seven 0x55, SFD (SMD-E) 0xD5, frame, FCS
First fragment       seven 0x55, SMD-S, frame data; SMD-S0 to SMD-S3 are 0xE6, 0x4C, 0x7F, 0xB3 and rotate per
                     preemptable frame (frame count modulo 4)
Continuation         six 0x55, SMD-C matching the frame's SMD-S (0x61, 0x52, 0x9E, 0x2A for 0 to 3), fragment
                     count byte, data; the fragment count runs 0, 1, 2, 3, 0 with the values 0xE6, 0x4C, 0x7F,
                     0xB3, starting at 0 for the first continuation
Non-final fragment   ends with the mCRC of IEEE 802.3 clause 99, the running CRC-32 over all frame bytes sent so
                     far, sent as an FCS with its first two octets inverted
Final fragment       ends with the frame's FCS, the CRC over the whole frame
Legal boundary       on a word boundary, after at least 64 x (1 + addFragSize) - 4 data bytes in the current
                     fragment, and with at least 64 bytes of the frame (FCS included) still to send
Verify, respond      SMD-V 0x07 and SMD-R 0x19, each followed by 60 zero bytes and an mCRC
Verify process       verify_time between verify mPackets, three attempts, then failed
Preemption inactive  preemptable frames are sent whole as express frames with SMD-E
Hold                 preempt_hold ends the fragment at the next legal boundary and keeps preemptable data off
                     the line; release resumes with SMD-C
Drop                 a held frame that no window of its class can take is given up between mPackets; the next
                     preemptable frame starts with SMD-S, which the receiver takes as an assembly error
Receive              SMD-E frames as normal; SMD-S opens the preemptable context (an unfinished one is an
                     assembly error); SMD-C with the expected SMD and fragment count continues it, otherwise it is
                     an assembly error; an mPacket ending in a valid mCRC is non-final, one ending in a valid FCS
                     is final, any other ending is an error. After an error, or an SMD-S taken with rx_enable 0,
                     the context waits for the next SMD-S and drops the SMD-C of the frame that was in progress,
                     or of the SMD-C's own frame when none was, without counting them. An SMD-C of any other
                     frame during the wait is one more assembly error, and the wait then belongs to its frame
==================== ==========================================================================================

Receive path
------------

rgmii_rx captures both edges of each lane at the pin, assembles bytes in the
rxc domain and writes them with frame marks into rx_fifo. It raises the SFD
event at the rising rxc edge after the SFD or SMD byte is complete. mac_rx and
mac_merge_rx in clk_core strip the preamble, decode the SMD, check CRC and
mCRC, answer verify mPackets and reassemble preemptable frames, as listed
above. They hand rx_writer two streams per port (express and preemptable
context) together with the destination MAC and VLAN of each frame from its
first 16 bytes.

Each receive context latches its own time of day at SFD or SMD-S, never at
SMD-C (review R8), and the header's timestamp words are written with the
frame's first block.

rx_writer allocates RX buffer blocks for both contexts at once. A frame's
first block holds the four header words at offsets 0 to 3 and the frame from
offset 4. Words 0 and 1 are written with the first block and words 2 and 3
when the frame and its verdict are both known. If an express frame finds no
free block while a preemptable frame is being reassembled, the preemptable
frame is aborted (RX_REASSEMBLY_ABORTED) and its blocks go to the express
frame (review R12). A frame that finds the buffer full otherwise is dropped
(RX_DROP_BUFFER_FULL), since the line cannot be stalled. A lost final fragment
holds its blocks only until the next SMD-S or until an express frame needs
them.

Stream filter. stream_filter serves lookups from both ports and both contexts
with one circular sweep of the 256 key words, one read per cycle. Each key read
is compared against every pending lookup (at most four), and a lookup ends when
it matches or has seen all 256 keys since it started, followed by one read of
its action word. A frame discarded before its verdict (runt, CRC error, abort)
cancels its lookup. The stream gate state is taken when the lookup ends, and
maximum SDU and meter are applied when both the verdict and the frame's length
are known. host_egress then treats the frame as complete. Until the host sets
filter_enable no lookup is made and every frame passes, because the table's
contents are undefined after reset (review R16).

host_egress reads both RX buffers and sends complete frames in completion
order, header first, freeing each block after its last word. It skips
dropped frames by freeing their blocks without sending them.

Time unit and servo
-------------------

time_unit holds seconds (48 bits), nanoseconds (32 bits) and a 32-bit fraction.
The sum of nanoseconds, fraction and increment and the same sum less 10^9 are
computed in parallel and one is selected, and seconds + 1 is held ready in a
register, so the seconds change in the same cycle as the nanoseconds wrap and
no reader ever sees a half-updated time (review R13). It captures the time of
day for each TX and RX SFD event and fills the per-port TX timestamp FIFOs.

The events cross from clk_tx and rxc as a toggle through a two-flop
synchronizer. The event pulse in clk_core (tx_sfd_event, rx_start_event) is
registered: it is high in the cycle that begins one edge after the
synchronizer output changes, and time_unit captures the time of day held in
that cycle. rgmii_tx flips its toggle at the clk_tx edge that puts the first
SFD or SMD-S nibble on the pins, and rgmii_rx two rxc periods after the edge
that samples the first nibble of the delimiter, since only the second nibble tells
it from the preamble. This gives the latency bands stated in the interface
document.

time_servo computes the PI update with one sequential multiplier, 16 x 32
bits, shared between the two products. It finishes within 64 cycles.

Configuration path
------------------

axil_slave in clk_bus takes one write and one read at a time and passes them to
register_file in clk_core over the handshake described under Resets.
register_file decodes the map, exposes every field as an output named after it
and takes every status and counter as an input. Accesses to the gate lists and
the stream table become requests to gate_control and stream_filter, which
give the host at most one memory cycle in four and acknowledge when done.

Memories and their margins
--------------------------

=============================== ================================ ===================== ===========================
Instance                        Macro                            Size (um)             Slow-corner read access
=============================== ================================ ===================== ===========================
u_txbuf_express (per port)      RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77       6.56 to 6.70 ns
u_txbuf_preempt (per port)      RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77       6.56 to 6.70 ns
u_rxbuf (per port)              RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77       6.56 to 6.70 ns
u_gate_list (per port)          RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78       5.13 to 5.26 ns
u_stream_table                  RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34       6.42 to 6.56 ns
=============================== ================================ ===================== ===========================

The six 2P macros cover 0.904 mm², the gate lists 0.099 mm² and the stream
table 0.150 mm², 1.153 mm² in all.

The cycle budget is the 8.51 ns period less the 0.256 ns setup uncertainty,
8.25 ns. A 2P read of 6.70 ns with a 5% derate is 7.04 ns, and the capture
flop's setup of 0.50 to 0.65 ns leaves about 0.6 ns. So every DOUT bit goes
straight into a flop at the macro edge with no logic in front, every SRAM input
comes from a flop, and the SRAM clock pins are scheduled 0.1 to 0.2 ns ahead of
the surrounding registers, within the 0.6 ns skew target. (Up to release 1.0
the lead was 0.2 to 0.4 ns. The clock gates of release 1.1 spread the
registers further, and the shorter lead keeps the skew within the target while
the SRAM reads keep at least 0.47 ns of setup slack at the slow corner.) The input hold time
of 0.85 to 1.09 ns at the slow corner is met with about one delay cell
(sg13g2_dlygate4sd3_1) per input. These figures come from the macros' Liberty
views, which are characterized models, so they are estimates until the placed
timing confirms them. At the fast corner the macros' views are characterized at
-55 C and are paired with the cells' -40 C library.

Request at the wrapper in cycle 0, data in the capture flop in cycle 3. The
gate list and the stream table are single-port, so the host's accesses share
the port with the hardware as described above.

Pipeline budgets
----------------

Line rate. 100 Mb/s is one byte per 80 ns, so a 32-bit word per 320 ns, or one
word per 37.6 core cycles each way on each port. A minimum frame with preamble
and IFG is 84 byte times (6.72 us, 790 cycles). The host streams move one word
per cycle within a frame, so two ports at line rate use less than 7% of a
stream, header words included.

Selection. Every input of tx_select is a register: queue not empty and head
checked, head frame duration plus owed bytes (added one cycle earlier), time
to close per class, gate state and credit sign. The cycle holds eight
comparisons, two priority picks and the descriptor mux, with no logic in front
of the comparisons.

Gate latency and minimum interval. See Gate control: 3 of the 5 cycles
allowed, and 2,048 ns as the smallest interval.

Stream lookup. The key of a frame is known 16 bytes into it. A minimum frame
(64 bytes with FCS) ends 48 byte times later, 3.84 us or 451 cycles. With the
host taking at most one table cycle in four, 256 key reads take at most 342
cycles, and the action read and pipeline add about 8, so a lookup ends within
350 cycles of its key however the lookups collide, leaving 101 cycles. (The
plan's figure of about 325 cycles counted one host cycle per four lookup
reads; the testbench holds the design to 350.) Two ports' keys arriving in the
same cycle no longer wait for each other, unlike a queue of lookups, where the
second would end 514 cycles after its key (review R4).

Time unit. The wrap is computed in parallel with the add, as described above,
so one cycle holds a 72-bit add and a 2:1 select.

Verification
------------

The specification and a reference model come before the RTL, and the
top-level testbench is written from this document and the interface document
by an engineer who does not write the RTL. The runs are named by their test:

============= ==================================================================================================
Run           What it checks
============= ==================================================================================================
workload      back-to-back minimum frames on both ports both ways, express preempting back to back, host
              pulling m_axis_rx with tready toggling, AXI4-Lite traffic to the stream table; prints
              FIGURE line_rate_pct, the lowest of the four directions
max_frames    maximum-size frames at line rate, no ingress drop while the host obeys s_axis_tx_space
gates         gate schedules, fit check behind another frame's tail, head discard, config change, entry minimum
shapers       credit-based shapers with gates closed and open
qci           stream table writes and reads, simultaneous lookups, verdict latency assertion, runt bursts, meters
              with the rates at 0 and at a rate, a burst size written while frames are metered, PCP_MAP
              remapping and the default PCP
timestamps    TX and RX stamps in both contexts, seconds rollover in the wrap cycle, out-of-order classes
resets        each reset alone and together, at the minimum length, in mid-traffic and in each cycle of a
              crossing transfer, and an access in the first cycle after each reset
errors        tkeep holes, runts, oversize, CRC and mCRC errors, lost fragments, an SMD-C of another frame in
              mid-frame, buffer full, rx_enable 0, receive at line rate with RXC at -100 ppm, pad bytes of short
              transmit frames
preempt       verify, hold and release at gate close, class changes with frames queued, reassembly abort
config        register map: reset values, access types, unmapped addresses, snapshot reads, read and write
              in one cycle, a counter increment moved cycle by cycle past counter_clear
selection     head frames at the longest window's limit, a held preemptable rest with no usable window,
              express frames around a resume, the last legal boundary (on both ports, in steps of three core
              cycles) and respond mPackets, a forward time step into a window, entry pieces shorter than the
              gate latency, the gates disabled behind a cycle end; a gate watch checks every mPacket on both
              lines
schedules     a gate list restarted by gate_enable, then the test-mode clocks (TXC from scan_clk)
============= ==================================================================================================

The 802.3br merge is model-checked before its RTL with two small Murphi
models: the mPacket exchange between a transmitting and a receiving merge,
including verify, and the receive reassembly pipeline cycle by cycle. What
they find and what had to be decided for them will be added here, and each
counterexample becomes a test. They have not been run yet.

RGMII timing
------------

Transmit. The PHY adds the clock delay, so data leave edge-aligned with TXC and
each lane must reach its port within ±0.3 ns of TXC. Setup uncertainty (0.15
ns) and hold uncertainty (0.05 ns) shrink the window to [-0.25, +0.15] ns.
Each lane is launched by a rising-edge and a falling-edge flop combined by one
XOR cell, and TXC is made by the same structure from constant data, so every
lane matches TXC cell for cell and the common clock path up to the flops gives
common-path credit. What remains is:

* 5% OCV on the roughly 0.7 ns from flop clock pin to port, on both the lane
  and TXC, about 0.07 ns in all,
* the rise and fall mismatch of the XOR cell and the output buffer between a
  lane and TXC: the review's worst case, a rising lane (0.723 ns) against a
  falling TXC (0.616 ns), is 0.107 ns before OCV,
* the spread of the launch clocks among the port's flops.

With the output stage picked from the Liberty rise and fall arcs for the
smallest mismatch (it must stay below about 0.055 ns), and TXC centred in the
asymmetric window by a matched delay if needed, about 25 ps are left for the
spread of the launch clocks, far less than the 150 ps that the requirements
allow. So each port's 12 transmit flops are placed by hand in one row beside
their pins. One clock buffer drives the six rising-edge flops and an inverter,
and the inverter drives the six falling-edge flops, within the fanout limit of
8. Every lane and TXC have the same combining cell, output buffer, port load
(20 fF) and wire length. The per-lane table at both corners comes from the
first placement, and the TXC duty cycle (45 to 55%) is measured by our own
script.

The transmit constraints carry eight multicycle exceptions within clk_tx and
its forwarded clocks, and they follow from the structure above. A clk_tx
rising edge launches both the rising half of every lane (through the lane's
rising flop) and the TXC rising edge (through the TXC lane's rising flop), and
the falling edge does the same for the falling half and the TXC fall. The
requirement is a bound on the skew between a lane and the TXC edge launched by
the same clk_tx edge. The timer's default would check setup against the next
TXC edge and hold against the previous one, a whole cycle or half cycle away,
which says nothing about that skew. Setup multicycle 0 moves the capture edge
back to the same clk_tx edge, and hold multicycle -1 moves the hold check to
that same edge as well, so the two checks together hold the lane inside
[-0.25, +0.15] ns of its own TXC edge. The data of the two halves come from
registers loaded a half cycle earlier (20 ns), so no other path ends at the
lane flops within that window. The per-lane table is the measured proof.

Receive. Data are valid from 1.0 ns before to 1.0 ns after each RXC edge, so
the constraints against the clock at the rxc pin are an input delay of 19.0 ns
maximum and 1.0 ns minimum on both edges. The capture flops sit at the pins,
the falling-edge ones behind one shared clock inverter per port. With a clock
path of the mux and one buffer (about 0.6 ns slow, 0.3 ns fast) and about 0.2
ns of data path, setup and hold each keep about 0.3 ns or more at both
corners. Delay cells on the data lanes are allowed if hold needs them.

Floorplan
---------

Size. The core is sized to 56% utilization, counting standard cells (without
fill) and macros over the core area. The first estimate (1.0 mm² of cells and
1.153 mm² of macros, a core of 2,320 x 1,660 um) did not hold: the synthesized
netlist at QUEUE_DEPTH 4 places about 2.33 mm² of cells once scan, the clock
trees and repair are in, so the floorplan sizes the core from the netlist with
10% growth for those steps. The core is 3,049 x 2,177 um (6.64 mm²) inside a
10 um margin, and the die 3,069 x 2,200 um (6.75 mm², under the die-area goal of
6.9 mm²). Layout run 16 reached 54.2% placed and 56.9% routed.

::

  north  [A rxbuf   ]  host pins and host logic  [   B rxbuf]
         [A txbuf express]                    [B txbuf express]
         [A txbuf preempt]  shared logic      [B txbuf preempt]
          port A logic                            port B logic
  south  [A gate list] [stream table] RGMII A clk_tx RGMII B, test [B gate list]

Macro columns. Each port's three 2P macros stand in a column in its north
corner, port A west and port B east, none rotated. Three macros of 219.77 um
with two 100 um channels make 860 um, placed at y 1,329 to 2,189: RX buffer at
1,969 to 2,189, TX express at 1,649 to 1,869, TX preempt at 1,329 to 1,549, over
x 10 to 696 for port A and x 2,373 to 3,059 for port B. Each pin edge faces
south into a 100 um channel. With 40 um halos the channel keeps a 20 um strip
(five rows) next to the pins, room for about 250 flops, enough for the roughly
85 input and capture flops of each macro. The stream table lies on the south
edge at x 510 to 1,295, flipped so that its pins face north, under the receive
filter. The gate lists sit in the south corners (x 10 to 427 and 2,642 to
3,059), also flipped with pins facing north. Between gate list A and the stream
table there are 83 um, enough for the two 40 um halos.

Pins. The north edge between the two columns holds the 229 host,
configuration, clock and reset pins from x 739 to 2,330 um at 7.0 um pitch,
scan_clk among them beside clk_core. Both feed the core clock mux there, so in
shift the core tree starts as early as in func. From the south edge, scan_clk
reached that mux about 1 ns later at the slow corner and shift missed the
insertion delay target. The
south edge carries both ports in pad order from x 1,349 um, past the stream
table's halo, with clk_tx between them, so both ports' I/O flops and the
clk_tx pin are within about 100 um of each other, and the test pins follow
east of them up to x 1,895 um. South pin order, west to east: txd_a[0],
txd_a[1], tx_ctl_a, txc_a, txd_a[2], txd_a[3], rxd_a[0], rxd_a[1], rx_ctl_a,
rxc_a, rxd_a[2], rxd_a[3], clk_tx, rst_tx_n, then port B in the same order,
then rst_rxa_n, rst_rxb_n and the other test pins. The port MACs reach their pins
through the byte FIFOs, whose core sides are timed at the core clock.

Channels where macro pins face each other or the core edge are at least 80 um.
Signals route on Metal1 to Metal5. Pins, macros, the grid and the clock
structure are placed by scripts that find objects by query.

Power grid
----------

Standard cells take power from Metal1 rails along the rows (3.78 um). Metal5
straps run horizontally across the whole core, over the macros as well, and
TopMetal1 straps run vertically. TopMetal2 is left to the chip. The macros are
never rotated because their supply pins are upright Metal4 stripes: VSS and
part of VDD over the full height, the periphery VDD stripes only over the
bottom 39 to 47 um and the array supply (VDDARRAY, tied to VDD) over the rest.
The Metal5 straps cross all of them. We plan VDD and VSS strap pairs on Metal5
every 30 um, so at least one VDD strap crosses each macro's bottom 39 um and
several cross its array region, and TopMetal1 pairs every 100 um. The pitches
are set by the first IR analysis.

The power sources for analysis stand where an assumed chip TopMetal2 grid
crosses our TopMetal1 straps (the pitch is in the integration notes). The
static IR drop limit is 3% per rail for the whole block, from those points to
every cell.

Test
----

Every flop is on scan, in 8 chains (scan_in[7:0] to scan_out[7:0]) of about
equal length. A chain stays in one clock domain or changes domain through a
lockup latch (sg13g2_dllrq_1, reset tied inactive), and never ends on a
synchronizer's first flop. Clock gates are sg13g2_slgcp_1 behind the
clock_gate wrapper with test enable tied to scan_en, and gate register banks
(descriptors, configuration, timestamp FIFOs, meters). The memories are not on
scan. In shift mode the reset ports act directly, as described under Resets.

Sizing parameter
----------------

QUEUE_DEPTH, the number of descriptors per queue, is planned at 8 and may be
4 to 12. It moves the cell count by about 2,000 cells either way, so its final
value is set at the first synthesis to bring the count nearest the planned
size. The first estimate of 31,000 cells missed the specified function by a
factor of three even at QUEUE_DEPTH 4, so the planned size was corrected to
about 95,000 cells and QUEUE_DEPTH stays at 4. The built value can be read from the
PARAMETERS register.
