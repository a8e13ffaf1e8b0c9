tsn_controller interface
========================

This document defines what is seen at the ports and registers of
``tsn_controller``, the two-port TSN end-station Ethernet controller. It is
written so that the block can be verified from it. Port A is port 0 and port B
is port 1 wherever a port number appears. Byte order on every 32-bit data path
is little-endian: the first byte of a frame, as sent on the wire, is in bits
[7:0] of the first word. A 48-bit MAC address is written with its first byte on
the wire as the most significant byte (01:80:C2:00:00:0E is 0x0180C200000E).

A cycle without a clock name is a clk_core cycle (8.510 ns). "Cycle t" is the
clock period that ends with the rising edge at which a handshake in that period
is taken.

Ports
-----

Host transmit stream (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== ===== ===========================================================
Port                   Dir   Width Meaning
====================== ===== ===== ===========================================================
s_axis_tx_tdata        in    32    frame bytes, first byte in [7:0]
s_axis_tx_tkeep        in    4     byte enables, see the frame format below
s_axis_tx_tlast        in    1     last beat of a frame
s_axis_tx_tvalid       in    1     beat valid
s_axis_tx_tready       out   1     1 whenever clk_core is out of reset, so the stream takes one word per cycle
s_axis_tx_tuser        in    5     sampled on the first beat only: [0] port, [3:1] class, [4] timestamp request
s_axis_tx_space        out   16    room per queue, bit 8 x port + class, see Transmit flow control
====================== ===== ===== ===========================================================

Host receive stream (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== ===== ===========================================================
Port                   Dir   Width Meaning
====================== ===== ===== ===========================================================
m_axis_rx_tdata        out   32    header words, then frame bytes, first byte in [7:0]
m_axis_rx_tkeep        out   4     4'b1111 on every beat except the last beat of a frame
m_axis_rx_tlast        out   1     last beat of a frame
m_axis_rx_tvalid       out   1     beat valid
m_axis_rx_tready       in    1     beat taken when tvalid and tready are both 1
m_axis_rx_tuser        out   4     constant over all beats of a frame: [0] port, [3:1] class
====================== ===== ===== ===========================================================

Configuration (clk_bus)
~~~~~~~~~~~~~~~~~~~~~~~

All are AXI4-Lite signals with their usual meaning, synchronous to clk_bus.

====================== ===== ===== ===========================================================
Port                   Dir   Width Meaning
====================== ===== ===== ===========================================================
s_axil_awaddr          in    16    write byte address, bits [1:0] ignored
s_axil_awprot          in    3     ignored
s_axil_awvalid         in    1
s_axil_awready         out   1
s_axil_wdata           in    32
s_axil_wstrb           in    4     byte enables, a byte with strobe 0 keeps its value and triggers no action
s_axil_wvalid          in    1
s_axil_wready          out   1
s_axil_bresp           out   2     OKAY (0) or SLVERR (2)
s_axil_bvalid          out   1
s_axil_bready          in    1
s_axil_araddr          in    16    read byte address, bits [1:0] ignored
s_axil_arprot          in    3     ignored
s_axil_arvalid         in    1
s_axil_arready         out   1
s_axil_rdata           out   32
s_axil_rresp           out   2     OKAY (0) or SLVERR (2)
s_axil_rvalid          out   1
s_axil_rready          in    1
irq                    out   1     active high level, driven from a clk_bus flop: 1 while INT_STATUS and INT_ENABLE share a set bit
====================== ===== ===== ===========================================================

Clocks and resets
~~~~~~~~~~~~~~~~~

====================== ===== ===== ===========================================================
Port                   Dir   Width Meaning
====================== ===== ===== ===========================================================
clk_core               in    1     117.5 MHz main clock
rst_core_n             in    1     clk_core domain reset, active low
clk_bus                in    1     58.75 MHz, synchronous 1:2 with clk_core, rising edges aligned at the ports
rst_bus_n              in    1     clk_bus domain reset, active low
clk_tx                 in    1     25 MHz transmit reference, asynchronous
rst_tx_n               in    1     clk_tx domain reset (transmit line side of both ports), active low
rst_rxa_n              in    1     rxc_a domain reset, active low
rst_rxb_n              in    1     rxc_b domain reset, active low
====================== ===== ===== ===========================================================

RGMII (port A shown, port B has the same ports with suffix _b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== ===== ===========================================================
Port                   Dir   Width Meaning
====================== ===== ===== ===========================================================
txc_a                  out   1     forwarded transmit clock, 25 MHz from clk_tx, edge-aligned with the data
txd_a                  out   4     transmit data, one nibble per TXC cycle (low nibble of a byte first), driven on both edges
tx_ctl_a               out   1     TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
rxc_a                  in    1     receive clock from the PHY, 25 MHz
rxd_a                  in    4     receive data, one nibble per RXC cycle (low nibble of a byte first), the same on both edges
rx_ctl_a               in    1     RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
====================== ===== ===== ===========================================================

The PHY adds the RGMII clock delay in both directions. Transmit lanes reach the
block ports within 0.3 ns of TXC. Receive lanes must be valid from 1.0 ns
before to 1.0 ns after each RXC edge.

Test
~~~~

====================== ===== ===== ===========================================================
Port                   Dir   Width Meaning
====================== ===== ===== ===========================================================
scan_clk               in    1     25 MHz scan shift clock, used in shift mode only
test_mode              in    1     0 in functional mode, 1 in shift mode
scan_en                in    1     0 in functional mode, 1 in shift mode
scan_in                in    8     chain inputs
scan_out               out   8     chain outputs
====================== ===== ===== ===========================================================

In functional mode scan_clk may stop and scan_in is ignored. scan_out is
unspecified in functional mode.

Host transmit frames
--------------------

A frame is sent on s_axis_tx as the bytes from the destination MAC address to
the end of the payload, without FCS. The MAC adds preamble, SFD or SMD, pads the
frame to 60 bytes and appends the FCS. TUSER is taken from the first beat of a
frame and ignored on later beats. The host may leave tvalid low between beats.

Padding. A frame of L bytes with L below 60 leaves the MAC as its L bytes,
60 - L pad bytes of value 0x00 and the FCS, which is computed over all 60 bytes,
pad included. Such a frame is always sent whole, in one mPacket.

Every beat except the last has tkeep 4'b1111. The last beat has tkeep 4'b0001,
4'b0011, 4'b0111 or 4'b1111. Any other tkeep value is a tkeep hole.

A frame is accepted when all of these hold:

* its length is at least 14 and at most MAX_SDU of its port and class (taken in
  the cycle after the first beat; MAX_SDU above 1518 acts as 1518) and fits in
  the N(c) blocks reserved at its first beat (see below),
* it has no tkeep hole,
* its queue had room when its first beat was taken (see below).

A frame that fails is consumed at one word per cycle, its blocks are returned
and it is counted once in the first matching counter of TX_DROP_NO_ROOM,
TX_DROP_FORMAT, TX_DROP_RUNT and TX_DROP_OVERSIZE. Nothing of it reaches the
wire and it produces no timestamp. An accepted frame is pushed into its queue
no later than 3 cycles after its last beat.

The frame goes to the express or the preemptable transmit buffer as
PREEMPTABLE_CLASSES says at its first beat. The descriptor records the buffer,
so a later change of the preemption status only affects frames whose first beat
comes after the write.

Sequence numbers. Each port and class counts first beats taken, modulo 256,
from 0 after reset, whether the frame is later accepted or dropped. The count
at a frame's first beat is its sequence number. It appears in the TX timestamp
entry of the frame, so the host can pair timestamps with its own submissions.

Timestamp request. With tuser[4] set on the first beat, the frame leaves a
TX timestamp entry in its port's timestamp FIFO when its SFD (express, or
preemption inactive) or its first SMD-S (preemptable) leaves the pins. The
entry holds the time, the class and the sequence number. Verify and respond
mPackets never make entries.

Transmit flow control
---------------------

s_axis_tx_space[8p+c] is 1 when queue c of port p can take a frame of MAX_SDU
bytes. It is a registered output, and in cycle n it is 1 exactly when all of
these hold for the counts as they stand during cycle n-1:

* the queue has a free descriptor, counting descriptors reserved by frames in
  progress (QUEUE_DEPTH entries per queue),
* the class's blocks in use plus its reserved blocks plus N(c) do not exceed
  its block cap for the buffer that PREEMPTABLE_CLASSES selects,
* that buffer's free blocks less all blocks reserved in it are at least N(c),

where N(c) = ceil(min(MAX_SDU(c), 1518) / 64) blocks of 16 words (24 blocks
for 1,518 bytes), with MAX_SDU as it stood during cycle n-2. A frame whose
first beat is taken in cycle t reserves the N(c) of MAX_SDU during cycle t-1,
the same value that its queue's space bit in cycle t+1 was computed with.

Accounting for a frame whose first beat is taken in cycle t:

* at the end of cycle t one descriptor and N(c) blocks are reserved,
* s_axis_tx_space shows the reservation from cycle t+2 on, for every bit of
  that port,
* after the last beat, taken in cycle l (l = t for a one-beat frame), the
  reserved blocks that the frame did not use are returned at the end of cycle
  l+1 and the space bits show that from cycle l+3 on. A dropped frame returns
  the blocks it took and its descriptor one cycle later, at the end of cycle
  l+2, and the space bits show that from cycle l+4 on.

The host decides on a frame's first beat from the space bit it samples in the
cycle before that beat. That value accounts for every earlier frame provided
the previous first beat was at least three cycles earlier. Every legal frame
has at least four beats, so a host that sends legal frames back to back and
samples the bit in the cycle before each first beat never causes a no-room
drop. A host that sends one- to three-beat frames must wait until cycle t+3
before relying on the bits again. A bit may read 0 while room exists (in the
cycles after a return), never 1 while there is none.

A frame has room when its space bit reads 1 in the cycle after its first beat.
A frame that arrives anyway without room is dropped (TX_DROP_NO_ROOM) and the
stream keeps taking one word per cycle. Blocks are freed as soon as their last
word has been read for the wire, so a maximum-size frame can be loaded while
the previous one drains.

Host receive frames
-------------------

Each received frame is sent on m_axis_rx as four header words followed by the
frame from the destination MAC address to the end of the payload, FCS
stripped, with any pad kept. The header words have tkeep 4'b1111 and tlast 0.
The last frame beat has tlast 1 and tkeep 4'b0001, 4'b0011, 4'b0111 or
4'b1111. m_axis_rx_tuser is constant over the header and frame beats.

====== ======= ==============================================================
Word   Bits    Field
====== ======= ==============================================================
0      [31:0]  RX timestamp, nanoseconds (0 to 999,999,999)
1      [31:0]  RX timestamp, seconds [31:0]
2      [15:0]  RX timestamp, seconds [47:32]
2      [26:16] length in bytes, destination MAC to end of payload (60 to 1518)
2      [29:27] class (PCP through PCP_MAP, or the stream gate's internal priority)
2      [30]    1 preemptable (reassembled from mPackets), 0 express
2      [31]    port
3      [7:0]   stream index (0 when not matched)
3      [8]     1 when the frame matched a stream table entry
3      [10:9]  meter colour: 0 green, 1 yellow (a frame without a meter is green)
3      [11]    1 when the stream filter was enabled for this frame
3      [31:12] 0
====== ======= ==============================================================

Frames leave in completion order. A frame is complete when its last byte and
its filter verdict have both arrived. When two frames complete in one cycle,
port A goes before port B and express before preemptable. Frames are never
interleaved. Dropped frames (filter, CRC, runt, oversize, buffer full,
reassembly abort) are never sent. The block normally sends the beats of a frame
back to back but may drop tvalid between beats.

The class of a received frame is PCP_MAP applied to its PCP, or to the default
PCP of PCP_MAP when the frame is untagged. A frame is tagged when its TPID is
0x8100, and a frame with any other TPID counts as untagged. A matching stream
whose stream gate has its internal priority enabled replaces the class.

Received frames shorter than 64 bytes with FCS are runts, longer than 1,522
bytes with FCS are oversize, and neither is delivered. An express runt or
oversize frame counts only in RX_RUNTS or RX_OVERSIZE, whatever its FCS.
RX_ER inside a frame or mPacket counts as a bad FCS or mCRC (RX_CRC_ERRORS for
an express frame, RX_ASSEMBLY_ERRORS in the preemptable context), and RX_ER
between frames is ignored.

Odd nibble counts. The line side assembles bytes from the delimiter on (the
first two nibbles after the 0x5 preamble nibbles) and drops a nibble left over
when RX_DV falls. Both ports behave the same. With MAC_CTRL.rx_enable 1:

===================================================== ===========================================================
Carrier event (RX_DV high)                            Outcome
===================================================== ===========================================================
one nibble, or nibbles without a whole delimiter      ignored: nothing reaches the MAC, no timestamp, no counter
a delimiter followed by one nibble (or none)          the delimiter arrives as an mPacket without data and FCS:
                                                      SFD counts in RX_RUNTS, SMD-S in RX_FRAGMENTS and
                                                      RX_ASSEMBLY_ERRORS, an unknown SMD in RX_SMD_ERRORS, and
                                                      SMD-C, SMD-V and SMD-R count nowhere; nothing is delivered
a frame followed by one nibble (any odd count)        the nibble is dropped and the frame ends at its last whole
                                                      byte, then the usual FCS and length checks apply, so a frame
                                                      whose whole bytes are good is delivered and counted in
                                                      RX_FRAMES
===================================================== ===========================================================

An SFD or SMD-S in such an mPacket still captures its context's timestamp, which
the next frame of that context replaces.

Timestamps
----------

Times are 80 bits: 48 bits of seconds and 32 bits of nanoseconds. The
reference point of a timestamp is the delimiter (SFD or SMD-S) at the block's
RGMII pins. The stamp is the time of day held in one clk_core cycle, a fixed
number of cycles after the cycle in which the reference point falls. The design
does not subtract this pipeline offset, so the stamp is later than the pin
time by the offset below. The event crosses into clk_core as a toggle through a
two-flop synchronizer, which can take one cycle more when the edges come close.

========= ============================================== ======================== ===========
Direction Reference point                                Offset (clk_core cycles) Uncertainty
========= ============================================== ======================== ===========
Transmit  rising clk_tx edge that puts the first TXD     3                        +1 cycle
          nibble of the SFD or SMD-S on the pins
Receive   rising rxc edge at which the first RXD nibble  two rxc periods, then 3  +1 cycle
          of the SFD or SMD-S is sampled at the pins
========= ============================================== ======================== ===========

Counted in cycles, a transmit stamp whose reference point falls in cycle n is
the time of day of cycle n+3 or n+4. On receive the start is
known only two rxc periods later, because the first nibble of 0xD5 equals a
preamble nibble and only the second one tells them apart. If that later point
falls in cycle m, the stamp is the time of day of cycle m+3 or m+4. At 25 MHz
rxc, m is 9 or 10 cycles after n, so a receive stamp is 12 to 14 cycles after
the cycle of its reference point. A pin event at the same instant as a
clk_core edge falls in the cycle that this edge begins. The counts are taken
at the clock ports and pins without the delays of the layout, whose clock
insertion and output delays can move a stamp by one more cycle in a
gate-level run.

At the nominal increment the offset is 25.5 ns on transmit and 105.5 ns
(80 ns plus 3 cycles) on receive, and the host subtracts these when it needs
the time at the pins. An SMD-C, a verify or a respond mPacket never makes a
timestamp. Each receive context (express and preemptable, per port) keeps its
own stamp.

Register map
------------

The address space is 64 KB of bytes, every register is 32 bits at a 4-byte
aligned address, and unlisted bits read 0. Access types:

* RW: read and write,
* RO: read only, writes are ignored with OKAY,
* W1C: read, writing 1 to a bit clears it,
* WO: writes act, reads return 0 (command bits read 0 and act once per write of
  1). TIME_ADJUST and SERVO_OFFSET, written with some strobes 0, act with the
  bytes of their previous write (0 after reset) in place of those bytes,
* RS: read only, and a read has the side effect stated.

Every counter is 32 bits, wraps from 0xFFFFFFFF to 0 and is not cleared by a
read. The host takes differences. A read returns the value of some cycle
between the acceptance of the read and its response. MAC_CTRL.counter_clear
sets every counter of that port to 0. A counter that increments in the cycle of
a clear reads 0 afterwards.

====================== ===============================================================
Address range          Region
====================== ===============================================================
0x0000 to 0x00FF       global
0x0100 to 0x01FF       time unit and servo
0x0200 to 0x02FF       stream filter control, stream gates, filter counters
0x0300 to 0x04FF       flow meters
0x1000 to 0x17FF       port A
0x2000 to 0x27FF       port B (same offsets as port A)
0x4000 to 0x4FFF       stream table window
====================== ===============================================================

Global (0x0000)
~~~~~~~~~~~~~~~

====== ============= ======= ==== =========== ===========================================
Addr   Name          Bits    Acc  Reset       Meaning
====== ============= ======= ==== =========== ===========================================
0x0000 ID            [31:0]  RO   0x54534E43  block identifier ("TSNC")
0x0004 VERSION       [31:0]  RO   0x00010000  major [31:16], minor [15:0]
0x0008 PARAMETERS    [7:0]   RO   QUEUE_DEPTH descriptors per queue as built
0x0008 PARAMETERS    [15:8]  RO   4           TX timestamp FIFO entries per port
0x000C SCRATCH       [31:0]  RW   0           no function
0x0010 GLOBAL_CTRL   [0]     RW   0           filter_enable: 0 passes every frame without lookup
0x0010 GLOBAL_CTRL   [1]     RW   0           drop_unmatched: with the filter enabled, drop frames that match no stream
0x0020 INT_STATUS    [11:0]  W1C  0           interrupt events, see below
0x0024 INT_ENABLE    [11:0]  RW   0           enables INT_STATUS bits onto irq
====== ============= ======= ==== =========== ===========================================

INT_STATUS bits are set by events and cleared by writing 1. An event in the
cycle of a clearing write leaves the bit set.

=== ==========================================================================
Bit Event
=== ==========================================================================
0   port A TX timestamp FIFO became non-empty
1   port B TX timestamp FIFO became non-empty
2   port A TX timestamp FIFO overflow
3   port B TX timestamp FIFO overflow
4   port A gate configuration change took effect
5   port B gate configuration change took effect
6   port A configuration change error
7   port B configuration change error
8   port A verify status became succeeded or failed
9   port B verify status became succeeded or failed
10  servo update done
11  servo offset write ignored (servo busy)
=== ==========================================================================

Time unit and servo (0x0100)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The time of day counts seconds (48 bits), nanoseconds (32 bits, 0 to
999,999,999) and a 32-bit fraction of a nanosecond. Every clk_core cycle it
advances by the active increment. The nanoseconds wrap and the seconds carry
take effect in the same cycle.

========= ========================== ======= ==== =========== ====================================================
Addr      Name                       Bits    Acc  Reset       Meaning
========= ========================== ======= ==== =========== ====================================================
0x0100    TIME_CTRL                  [0]     WO   0           set: load TOD_SET_* into the time of day, fraction 0
0x0104    TOD_SET_NS                 [31:0]  RW   0           nanoseconds to load (below 10^9)
0x0108    TOD_SET_SEC_LO             [31:0]  RW   0           seconds [31:0] to load
0x010C    TOD_SET_SEC_HI             [15:0]  RW   0           seconds [47:32] to load
0x0110    TOD_NS                     [31:0]  RS   0           nanoseconds; the read takes a snapshot of the whole time
0x0114    TOD_SEC_LO                 [31:0]  RO   0           snapshot seconds [31:0]
0x0118    TOD_SEC_HI                 [15:0]  RO   0           snapshot seconds [47:32]
0x011C    TOD_FRACTION               [31:0]  RO   0           snapshot fraction
0x0120    INCREMENT_NS               [7:0]   RW   8           nominal increment, nanoseconds
0x0124    INCREMENT_FRACTION         [31:0]  RW   0x82B93105  nominal increment, fraction (8.510638 ns in all)
0x0128    TIME_ADJUST                [31:0]  WO   0           signed nanoseconds, added once to the time of day (magnitude below 10^9)
0x012C    ACTIVE_INCREMENT_NS        [7:0]   RO   8           increment in use
0x0130    ACTIVE_INCREMENT_FRACTION  [31:0]  RO   0x82B93105  increment in use, fraction
0x0180    SERVO_CTRL                 [0]     RW   0           enable: the active increment comes from the servo
0x0180    SERVO_CTRL                 [1]     WO   0           clear the integral
0x0184    SERVO_OFFSET               [31:0]  WO   0           signed offset in ns (local time minus reference); starts one update
0x0188    SERVO_KP                   [15:0]  RW   0           proportional gain
0x018C    SERVO_KI                   [15:0]  RW   0           integral gain
0x0190    SERVO_LIMIT_UP             [31:0]  RW   0x00100000  largest increase of the increment over nominal, units of 2^-32 ns
0x0194    SERVO_LIMIT_DOWN           [31:0]  RW   0x00100000  largest decrease of the increment below nominal, units of 2^-32 ns
0x0198    SERVO_STATUS               [0]     RO   0           busy: an update is being computed
0x0198    SERVO_STATUS               [1]     RO   0           the last update hit SERVO_LIMIT_UP
0x0198    SERVO_STATUS               [2]     RO   0           the last update hit SERVO_LIMIT_DOWN
0x019C    SERVO_INTEGRAL             [31:0]  RO   0           signed sum of offsets, saturating at -2^31 and 2^31-1
========= ========================== ======= ==== =========== ====================================================

Time read rule. A read of TOD_NS copies seconds, nanoseconds and fraction of
one cycle into a snapshot and returns the nanoseconds. TOD_SEC_LO, TOD_SEC_HI
and TOD_FRACTION return the snapshot and do not change it. The host reads
TOD_NS first and then the others to get a coherent 80-bit time.

Set and adjust. A write of 1 to TIME_CTRL.set loads the time within 4 cycles
of the write reaching the core. A write to TIME_ADJUST adds the value once, with
carry or borrow into the seconds, within 4 cycles. A step moves the gate
schedule with it (see Gate control).

Servo. Each write to SERVO_OFFSET with the servo enabled and idle adds the
offset to the integral and then sets the active increment to the nominal
increment minus (SERVO_KP x offset + SERVO_KI x integral) in units of 2^-32 ns,
limited to the nominal increment plus SERVO_LIMIT_UP and minus SERVO_LIMIT_DOWN.
The update takes at most 64 cycles, then SERVO_STATUS.busy falls and INT_STATUS
bit 10 is set. A write while busy is ignored and sets INT_STATUS bit 11. With
the servo disabled the active increment is the nominal one and offset writes
are ignored. Setting enable keeps the nominal increment until the first
update. SERVO_KP and SERVO_KI are unsigned. INCREMENT_NS and
INCREMENT_FRACTION written while the servo is enabled take effect at its next
update.

Stream filter (0x0200) and flow meters (0x0300)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ====================== ======= ==== ======== ======================================================
Addr               Name                   Bits    Acc  Reset    Meaning
================== ====================== ======= ==== ======== ======================================================
0x0200 + 4g        STREAM_GATE[g], g 0-7  [0]     RW   1        open: 1 passes, 0 drops the stream's frames
0x0200 + 4g        STREAM_GATE[g]         [1]     RW   0        ipv_enable: replace the frame's class by ipv
0x0200 + 4g        STREAM_GATE[g]         [4:2]   RW   0        ipv: internal priority value (class)
0x0240             FILTER_PASSED          [31:0]  RO   0        frames passed with the filter enabled
0x0244             FILTER_DROP_UNMATCHED  [31:0]  RO   0        dropped, no matching stream and drop_unmatched set
0x0248             FILTER_DROP_SDU        [31:0]  RO   0        dropped, longer than the stream's maximum SDU
0x024C             FILTER_DROP_GATE       [31:0]  RO   0        dropped, stream gate closed
0x0250             FILTER_DROP_RED        [31:0]  RO   0        dropped, meter red
0x0254             FILTER_DROP_YELLOW     [31:0]  RO   0        dropped, meter yellow and drop_on_yellow set
0x0258             FILTER_COUNTER_CLEAR   [0]     WO   0        clear the filter counters
0x0300 + 0x20m     METER_CTRL[m], m 0-15  [0]     RW   0        colour_aware: a frame with DEI 1 enters as yellow
0x0300 + 0x20m     METER_CTRL[m]          [1]     RW   0        drop_on_yellow
0x0304 + 0x20m     METER_CIR[m]           [31:0]  RW   0        committed rate, units of 2^-16 byte per clk_core cycle
0x0308 + 0x20m     METER_CBS[m]           [23:0]  RW   0        committed burst, bytes
0x030C + 0x20m     METER_EIR[m]           [31:0]  RW   0        excess rate, units of 2^-16 byte per clk_core cycle
0x0310 + 0x20m     METER_EBS[m]           [23:0]  RW   0        excess burst, bytes
================== ====================== ======= ==== ======== ======================================================

The meters are two-rate, three-colour, without coupling. Each has a committed
and an excess bucket that fill at their rates up to their burst sizes and are
full after reset. A frame of length L (the header length, FCS excluded) is
green if the committed bucket holds at least L bytes, which are then taken from
it; otherwise yellow if the excess bucket holds at least L, taken from it;
otherwise red. A colour-aware meter starts a DEI 1 frame at the excess bucket.
Red frames are dropped. A write to METER_CBS or METER_EBS limits the bucket to
the new size. 100 Mb/s is a CIR of 6,972.

Stream table window (0x4000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512 x 64 stream table is reached through a window: entry i (0 to 511) has
its bits [31:0] at 0x4000 + 8i and its bits [63:32] at 0x4004 + 8i. Entries 0
to 255 are keys and entry 256 + s is the action of stream s. The table
contents are undefined after reset, so the host writes every valid bit it
relies on before setting filter_enable.

Write rule. A write to a low half stores the data in a staging register. A
write to a high half writes {data, staging register} to that entry as one
64-bit word. The host writes the low half and then the high half of the same
entry.

Read rule. A read of a low half reads the whole entry from the table, returns
bits [31:0] and keeps bits [63:32] in a read staging register. A read of a high
half returns the read staging register without a table access. The host reads
the low half and then the high half of the same entry.

Key entry (0 to 255):

======= ==============================================================
Bits    Field
======= ==============================================================
[47:0]  destination MAC address
[59:48] VID
[60]    tagged: 1 matches tagged frames (TPID 0x8100) with this VID, 0 matches untagged frames
[62:61] 0
[63]    valid
======= ==============================================================

Action entry (256 + s):

======= ==============================================================
Bits    Field
======= ==============================================================
[3:0]   meter index
[4]     meter enable
[7:5]   stream gate index
[8]     stream gate enable (0: the stream is never gated)
[10:9]  0
[21:11] maximum SDU in bytes, header length, 0 for no limit
[63:22] 0
======= ==============================================================

With the filter enabled, a frame's destination MAC and VLAN are looked up in
the keys. The table must not hold two valid keys that match one frame; if it
does, either may be chosen. A matched frame is dropped when it exceeds the
stream's maximum SDU, when its stream gate is enabled and closed (state taken
when the lookup ends), or by its meter. An unmatched frame passes unless
drop_unmatched is set. Drops are counted in the filter counters and in
RX_DROP_FILTER of the port.

Port registers (0x1000 port A, 0x2000 port B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Offsets below are added to the port base.

Link, preemption and queues:

============ ====================== ======= ==== =========== =======================================================
Offset       Name                   Bits    Acc  Reset       Meaning
============ ====================== ======= ==== =========== =======================================================
0x000        MAC_CTRL               [0]     RW   1           tx_enable: 0 starts no new frame (queued frames wait)
0x000        MAC_CTRL               [1]     RW   1           rx_enable: 0 ignores frames that start on the line
0x000        MAC_CTRL               [8]     WO   0           counter_clear: set every counter of the port to 0
0x004        PREEMPTABLE_CLASSES    [7:0]   RW   0           bit c: 1 class c is preemptable, 0 express
0x008        MERGE_CTRL             [0]     RW   0           merge_enable (802.3br transmit preemption)
0x008        MERGE_CTRL             [1]     RW   0           verify_enable: 1 runs verify before preemption
0x008        MERGE_CTRL             [3:2]   RW   0           add_frag_size (0 to 3)
0x008        MERGE_CTRL             [15:8]  RW   10          verify_time in ms (1 to 128; 0 acts as 1)
0x00C        MERGE_STATUS           [1:0]   RO   0           verify status: 0 idle, 1 verifying, 2 succeeded, 3 failed
0x00C        MERGE_STATUS           [2]     RO   0           preemption_active
0x010        PCP_MAP                [23:0]  RW   0xFAC688    class of PCP p in [3p+2:3p] (identity)
0x010        PCP_MAP                [26:24] RW   0           default PCP for untagged frames
0x020 + 4c   MAX_SDU[c]             [10:0]  RW   1518        maximum host frame length of class c, bytes without FCS
0x040 + 4c   EXPRESS_BLOCK_CAP[c]   [5:0]   RW   32          most express-buffer blocks class c may hold (0 to 32)
0x060 + 4c   PREEMPT_BLOCK_CAP[c]   [5:0]   RW   32          most preemptable-buffer blocks class c may hold
============ ====================== ======= ==== =========== =======================================================

Verify. With merge_enable and verify_enable set, the port sends a verify
mPacket (SMD-V 0x07) and waits verify_time for a respond (SMD-R 0x19). After
three unanswered verify mPackets the status is failed. Clearing merge_enable or
verify_enable returns the status to idle, and setting them again restarts
verify. preemption_active is merge_enable and (succeeded or verify_enable
clear). While it is 0, preemptable frames are sent whole with SFD 0xD5.
Received verify mPackets are answered whatever these bits say.

Credit-based shapers (s = 0 to 3, base 0x080 + 0x20s):

============= ====================== ======= ==== =========== =======================================================
Offset        Name                   Bits    Acc  Reset       Meaning
============= ====================== ======= ==== =========== =======================================================
0x080 + 0x20s SHAPER_CTRL[s]         [0]     RW   0           enable
0x080 + 0x20s SHAPER_CTRL[s]         [6:4]   RW   s+4         class bound to the shaper
0x084 + 0x20s IDLE_SLOPE[s]          [31:0]  RW   0           credit gain per clk_core cycle, units of 2^-16 bit
0x088 + 0x20s SEND_SLOPE[s]          [31:0]  RW   0           credit loss per clk_core cycle while sending, units of 2^-16 bit
0x08C + 0x20s HI_CREDIT[s]           [31:0]  RW   0x7FFFFFFF  signed upper credit limit, units of 2^-16 bit
0x090 + 0x20s LO_CREDIT[s]           [31:0]  RW   0x80000000  signed lower credit limit, units of 2^-16 bit
0x094 + 0x20s CREDIT[s]              [31:0]  RO   0           signed credit, units of 2^-16 bit
============= ====================== ======= ==== =========== =======================================================

An enabled shaper lets its class be selected only with credit 0 or more. The
four shapers of a port take turns, one per cycle in the order 0, 1, 2, 3, so
each credit moves once every four cycles. In its turn the credit falls by four
times SEND_SLOPE when bytes of the class's frame are being sent to the line in
that cycle (fragments included). Otherwise it rises by four times IDLE_SLOPE
when the class's gate is open and either the class has a frame waiting or the
credit is negative. With the queue empty a negative credit so recovers towards
0 and stops there, and a positive credit is set to 0. The credit is limited to
[LO_CREDIT, HI_CREDIT]. The slopes are given per cycle, so the credit follows
the per-cycle rate on average, and a change of state takes effect up to three
cycles late. The credit moved in a turn reads in CREDIT from the third cycle
after the turn, and selection uses its sign one cycle later. A 100 Mb/s port
sends 0.851 bits per cycle, which is 55,771 in these units. Two shapers bound to
one class is a configuration error and the lower-numbered shaper applies.

Gate control:

============ ====================== ======= ==== =========== =======================================================
Offset       Name                   Bits    Acc  Reset       Meaning
============ ====================== ======= ==== =========== =======================================================
0x100        GATE_CTRL              [0]     RW   0           gate_enable: 0 opens every gate and drops the operating list and a pending change
0x100        GATE_CTRL              [1]     WO   0           config_change: request a change to the admin values
0x104        GATE_STATUS            [0]     RO   0           config_pending
0x104        GATE_STATUS            [1]     RO   0           operating list: 0 in gate-list words 0-127, 1 in 128-255
0x104        GATE_STATUS            [2]     RO   0           operating list valid
0x104        GATE_STATUS            [15:8]  RO   0xFF        current gate states, bit c for class c, 1 open
0x108        ADMIN_BASE_TIME_NS     [31:0]  RW   0
0x10C        ADMIN_BASE_TIME_SEC_LO [31:0]  RW   0
0x110        ADMIN_BASE_TIME_SEC_HI [15:0]  RW   0
0x114        ADMIN_CYCLE_TIME       [31:0]  RW   0           ns
0x118        ADMIN_CYCLE_TIME_EXT   [31:0]  RW   0           ns
0x11C        ADMIN_LIST_LENGTH      [7:0]   RW   0           entries 1 to 128
0x120        CONFIG_CHANGE_ERRORS   [31:0]  RO   0           refused change requests
0x124        OPER_CYCLE_TIME        [31:0]  RO   0
0x128        OPER_CYCLE_TIME_EXT    [31:0]  RO   0
0x12C        OPER_LIST_LENGTH       [7:0]   RO   0
0x130        OPER_BASE_TIME_NS      [31:0]  RO   0
0x134        OPER_BASE_TIME_SEC_LO  [31:0]  RO   0
0x138        OPER_BASE_TIME_SEC_HI  [15:0]  RO   0
0x400 + 4k   ADMIN_LIST[k], k 0-127 [31:0]  RW   undefined   [31:24] gate states, [23:0] interval in ns
0x600 + 4k   OPER_LIST[k]           [31:0]  RO   undefined   the operating list, same format
============ ====================== ======= ==== =========== =======================================================

The two halves of the port's gate-list memory hold the admin and the operating
list. ADMIN_LIST reads and writes the half that is not operating, OPER_LIST
reads the operating half. An interval is at most 16,777,215 ns, so a longer
entry is written as several entries with the same gate states. An interval
below 2,048 ns acts as 2,048 ns (see the specification for the reason).

Config change. A write of 1 to config_change copies the admin values. The
request is refused, counted in CONFIG_CHANGE_ERRORS and reported in INT_STATUS
when ADMIN_LIST_LENGTH is 0 or above 128, ADMIN_CYCLE_TIME is below 2,048,
the admin base time is earlier than the time of day, gate_enable is 0, or a
change is already pending. Otherwise config_pending is set, ADMIN_LIST writes
are ignored with SLVERR until it clears, and at the base time the admin list
becomes the operating list, the halves swap, config_pending clears and
INT_STATUS reports the change. After the swap ADMIN_LIST shows the old
operating list, so the host rewrites every entry it will use before the next
change. Request a change at least 124 us before its base time. A frame
already on the line when the change is requested may cross the base.

If an operating list is running, the change ends its current cycle at the
base time. When the next cycle of the old list would start less than
ADMIN_CYCLE_TIME_EXT (of the old list) before the base time, the current cycle
is extended to the base time instead of starting a short cycle.

Until the first change takes effect, and whenever gate_enable is 0, every gate
is open. Within a cycle the entries run in order, each for its interval; the
entry running at the cycle end is cut there, and entries beyond the cycle time
are not used. If the intervals end before the cycle time, the last entry's
gate states hold until the cycle ends. Entry ends are absolute times, so a
forward step of the time of day ends the passed entries one after another (one
per 6 to 8 cycles) until the schedule catches up, and a backward step
lengthens the running entry by the step.

TX timestamps:

============ ====================== ======= ==== =========== =======================================================
Offset       Name                   Bits    Acc  Reset       Meaning
============ ====================== ======= ==== =========== =======================================================
0x180        TS_STATUS              [0]     RO   0           valid: the FIFO holds an entry, shown below
0x180        TS_STATUS              [1]     W1C  0           overflow: an entry was lost because the FIFO was full
0x180        TS_STATUS              [4:2]   RO   0           class of the head entry
0x180        TS_STATUS              [15:8]  RO   0           sequence number of the head entry
0x180        TS_STATUS              [20:16] RO   0           entries in the FIFO (0 to 4)  
0x184        TS_NS                  [31:0]  RO   0           head entry nanoseconds
0x188        TS_SEC_LO              [31:0]  RO   0           head entry seconds [31:0]
0x18C        TS_SEC_HI              [15:0]  RO   0           head entry seconds [47:32]
0x190        TS_POP                 [0]     WO   0           remove the head entry
============ ====================== ======= ==== =========== =======================================================

The head entry stays until TS_POP, so reads are coherent. A pop of an empty
FIFO does nothing. A new entry arriving when 4 are held is lost and sets
overflow. A pop and a new entry in one cycle both take effect.

Counters (all RO, wrapping):

====== ======================== ==========================================================================
Offset Name                     Counts
====== ======================== ==========================================================================
0x200  TX_FRAMES                frames sent complete (express, or all fragments of a preemptable frame), counted once their last byte is in the transmit FIFO
0x204  TX_BYTES                 bytes of those frames from destination MAC to FCS, pad included
0x208  TX_DROP_NO_ROOM          host frames dropped for lack of descriptor or blocks
0x20C  TX_DROP_OVERSIZE         host frames longer than MAX_SDU
0x210  TX_DROP_RUNT             host frames shorter than 14 bytes
0x214  TX_DROP_FORMAT           host frames with a tkeep hole
0x218  TX_DISCARD_QUEUED        queued frames discarded before selection (too long for the class's current MAX_SDU, or too long to pass the fit check in its longest window)
0x21C  TX_ABORTED               frames cut by a reset of the transmit line side, except those already counted in TX_FRAMES (see Resets), and unfinished preemptable frames dropped because no window of their class can take their rest
0x220  TX_FRAGMENTS             mPackets sent with SMD-S or SMD-C (cf. aMACMergeFragCountTx, which leaves out SMD-S mPackets)
0x224  TX_HOLDS                 times the preemptable path was held (aMACMergeHoldCount)
0x228  TX_VERIFY                verify mPackets sent
0x22C  TX_RESPOND               respond mPackets sent
0x240  RX_FRAMES                frames delivered on m_axis_rx
0x244  RX_BYTES                 header length of those frames
0x248  RX_CRC_ERRORS            express frames with a bad FCS
0x24C  RX_RUNTS                 frames shorter than 64 bytes with FCS
0x250  RX_OVERSIZE              frames longer than 1,522 bytes with FCS
0x254  RX_DROP_BUFFER_FULL      frames that found no receive block
0x258  RX_DROP_FILTER           frames dropped by the stream filter
0x25C  RX_REASSEMBLY_ABORTED    preemptable frames aborted to give their blocks to an express frame
0x260  RX_ABORTED               frames cut by a reset of the receive line side
0x264  RX_ASSEMBLY_ERRORS       mPackets of the preemptable context that end in neither a valid mCRC nor a valid FCS, an
                                SMD-C that does not continue the frame in progress (SMD-C of another frame, fragment count
                                out of order, no frame in progress), and an SMD-S while a frame is unfinished (cf.
                                aMACMergeFrameAssErrorCount, which leaves out an SMD-C without a frame in progress). Until
                                the next SMD-S, the later SMD-C of the frame whose error was counted (the frame in progress,
                                or the SMD-C's own frame when none was) are dropped without counting
0x268  RX_SMD_ERRORS            mPackets with an unknown SMD (cf. aMACMergeFrameSmdErrorCount, which also counts an SMD-C
                                without a frame in progress)
0x26C  RX_ASSEMBLY_OK           preemptable frames other than runts whose final fragment ends with a good FCS (cf.
                                aMACMergeFrameAssOkCount), also when the receive buffer then drops them
                                (RX_DROP_BUFFER_FULL). A frame aborted for an express frame (RX_REASSEMBLY_ABORTED) is not
                                counted, and the next SMD-C of that frame counts in RX_ASSEMBLY_ERRORS
0x270  RX_FRAGMENTS             mPackets received with SMD-S or SMD-C (cf. aMACMergeFragCountRx, which leaves out SMD-S
                                mPackets)
====== ======================== ==========================================================================

Register access rules
---------------------

The slave takes one write (address and data together) and one read at a time.
awready and wready are asserted together in the cycle the write is taken. Every
access gets its response within 64 clk_bus cycles.

* A write to a read-only register or bit is ignored and gets OKAY.
* An access to an address not listed in the region tables gets SLVERR, reads
  return 0 and writes are ignored. Unused bits of a listed register read 0.
* When a write and a read are presented in the same cycle, the write is carried
  out first and the read returns the value after the write.
* A write takes effect in the core no later than the cycle before its bvalid.
  A read returns a value of some cycle between its acceptance and its rvalid.

Where requests meet
-------------------

============================================== ================================================================
Case                                           Outcome
============================================== ================================================================
Host access and hardware read of a gate list   hardware first; a host access waits and gets at most one
                                               memory cycle in four, so the list scan always advances
Host access and lookups on the stream table    a host access waits and gets at most one memory cycle in four
Two or more lookups pending at once            one circular sweep serves all; each ends within 256 key reads
                                               plus one action read of its start, at most 350 cycles after
                                               its key; the order of their verdicts is free
Lookup of a frame that is discarded            cancelled; no verdict, no meter or counter change
Preemption status written with frames queued   queued frames keep their buffer and path; the new status applies
                                               to frames whose first beat comes after the write
Block freed and allocated                      a freed block is allocatable from the next cycle, never in the
                                               cycle it is freed
Frames of one class in both paths              an express frame of class c is not started while a preemptable
                                               frame of class c is unfinished, so a class keeps its order
MAX_SDU written around a first beat            the frame is dropped as oversize if longer than MAX_SDU of the
                                               cycle after its first beat or than its N(c) reserved blocks
MAX_SDU lowered with longer frames queued      the head frame is discarded before selection, counted in
                                               TX_DISCARD_QUEUED; its blocks and descriptor are freed
Held preemptable rest with no usable window    dropped between mPackets and counted in TX_ABORTED; the next
                                               preemptable frame starts with SMD-S
Counter increment and counter_clear            the counter reads 0 after the clear
INT_STATUS event and its clearing write        the bit stays set
TS_POP and a new entry                         both take effect
ADMIN_LIST write while config_pending          ignored, SLVERR
Stream table write during lookups              the lookup uses the old or the new entry; the order is free
Meter burst written while frames are metered   the bucket is limited to the new size in the cycle of the write
TIME_ADJUST or set while the servo updates     both take effect, the servo changes only the increment
============================================== ================================================================

Resets
------

Every domain has its own active-low reset port. In functional mode the
assertion and the release are both synchronized into the domain's clock, so
the clock must run while the reset is low. The domain first tells the domains
it exchanges data with that it is entering reset. They stop taking data from
it and hold their side of the crossing at its reset state. Only then are the
domain's own flops cleared. On release each side starts from empty pointers.
In shift mode (test_mode 1) each reset port acts directly and asynchronously.

Minimum lengths. A reset port must stay low for at least the following, in
cycles of the clock named and in the other clocks it must clear:

=========== ===================== ===================================================
Reset       Minimum low time      Made up of
=========== ===================== ===================================================
rst_core_n  32 clk_core (272 ns)  3 synchronizer, 20 for the clk_tx and rxc partners to block
                                  (4 periods of 40 ns), 2 in reset, 7 margin; 16 clk_bus, 7 clk_tx and rxc
rst_bus_n   8 clk_bus (136 ns)    3 synchronizer, 2 for the core side to block, 2 in reset, 1 margin;
                                  16 clk_core
rst_tx_n    8 clk_tx (320 ns)     3 synchronizer, 2 for the core side to block, 2 in reset, 1 margin;
                                  38 clk_core
rst_rxa_n   8 rxc_a (320 ns)      as rst_tx_n; 38 clk_core
rst_rxb_n   8 rxc_b (320 ns)      as rst_tx_n; 38 clk_core
=========== ===================== ===================================================

A shorter pulse may be missed or may leave part of the domain unreset. Every
port of the block is ready for a transfer no later than 8 cycles of its clock
after the last reset behind it has been released, and takes a transfer in that
cycle normally.

What each reset does alone, at the ports:

=========== =====================================================================================
Reset       Effect at the ports
=========== =====================================================================================
rst_core_n  s_axis_tx_tready, s_axis_tx_space and m_axis_rx_tvalid are 0. awready, wready and arready
            are 0. An access that the bus side had already taken gets SLVERR (reads return 0). irq is 0.
            Every register and counter returns to its reset value and queued and buffered frames are
            lost. A frame being sent is ended with TX_ER for at least one byte and then idle. Frames
            arriving on the lines are ignored. TXC keeps running.
rst_bus_n   awready, wready, arready, bvalid and rvalid are 0 and irq is 0. A write that the core had
            already taken completes in the core, one it had not taken is lost, never written in part.
            Traffic and configuration are unaffected.
rst_tx_n    txd and tx_ctl of both ports are 0 and txc of both ports is held at 0. A frame on the wire is
            cut. The core side takes and discards the rest of the frame in progress (TX_ABORTED, no
            timestamp) and starts no new frame; queued frames wait and s_axis_tx still accepts frames.
            Each cut frame counts once. The transmit FIFO of a port holds 16 bytes, and a frame counts in
            TX_FRAMES and TX_BYTES as soon as its last byte is in it, so a frame cut in its FCS counts as
            sent and not in TX_ABORTED. A frame cut with more than 17 bytes left to send (the FIFO and the
            byte at the pins) counts in TX_ABORTED only.
rst_rxa_n   port A receive stops. The frame whose mPacket is being received is dropped (RX_ABORTED). A
            preemptable frame that waits between fragments is kept, continues with its next SMD-C and is
            delivered whole. After the release the port ignores the line until rx_ctl_a has shown idle,
            so an mPacket already in progress is never taken. Port B and port A transmit are unaffected.
rst_rxb_n   the same for port B.
=========== =====================================================================================

The bus to core handshake. A reset of clk_bus alone never corrupts a register
write. The bus side's synchronized reset first blocks the handshake in the core
(the core ignores a request from that cycle on and finishes one it has already
taken), and the bus flops that hold the request, address and data are cleared
two clk_bus cycles later. A reset of clk_core alone blocks the bus side in the
same way, and the bus side answers an access in flight with SLVERR.

