Power of release 1.0
====================

Release 1.0 (commit 3f7127b, layout run 20) uses 97.5 mW on the workload run at the typical corner, in the
power check of sign-off 06. Nearly all of it is the clock network: the clock pins of the registers and the
buffers of the clock tree. Each port moves one 32-bit word every 37.6 core cycles at line rate, so the block
does far less work than a clock that reaches every register on every cycle suggests.

The tables below come from sign-off's per-instance table of that run
(``build/signoff/tsn_controller/power/instances.tsv`` of the release clone) and the routed netlist, summed by
``scripts/reports/power_groups.py`` (``make power-groups``, with ``--activity`` for the toggle rates)::

   python3 scripts/reports/power_groups.py build/signoff/tsn_controller/power/instances.tsv \
     build/pnr/6_eco.v --activity build/signoff/tsn_controller/activity/activity.tcl --words 400

A register counts as gated when a clock gate lies between it and the root, found by tracing its clock pin back
through the tree's buffers. The script's own check (``make check-power-table``) runs it on a small table and
netlist in tests/cases/power, and sign-off's faults check sees it fail on a table without its switching column.

By group
--------

==========================  ========  ========
Group                           mW     Cells
==========================  ========  ========
Registers, every cycle        54.40    11,690
Clock buffers                 34.38     4,662
Registers behind a gate        3.20    14,145
Other logic and buffers        3.12    90,781
Clock gates                    1.94     1,002
SRAMs                          0.45         9
Total                         97.49
==========================  ========  ========

Sign-off's own split of the same run: 57.6 mW sequential, 36.7 mW clock, 2.8 mW combinational, 0.45 mW
macros and 0.04 mW leakage; 78.9 mW of internal power against 18.5 mW of switching. A register clocked on every
cycle costs about 4.65 uW, almost all of it internal power of its clock pin; one behind a gate costs 0.23 uW
on average. The clock buffers are 3,559 sg13g2_buf_8 and 1,103 sg13g2_buf_16 and cost 7.4 uW each, most of it
the switching of the clock pins and wires that they drive.

By unit
-------

Registers clocked on every cycle, split by the kind that synthesis gave them: with an enable multiplexer (the
register loads only under a condition, but its clock runs) or plain (it loads on every cycle). The port units
are summed over both ports. Quiet means that the register's output changes in under 5% of the cycles.

====================  ==========================  ==========================
Unit                  With enable: mW (bits)      Plain: mW (bits), quiet mW
====================  ==========================  ==========================
mac_merge_tx          4.97 (1,114)                1.71 (358), 1.65
stream_filter         3.57 (726)                  3.53 (686), 3.34
rx_writer             3.12 (648)                  1.82 (382), 1.82
register_file         2.70 (548)                  0.26 (49), 0.17
time_servo            2.46 (484)                  0.01 (2), 0.01
host_egress           2.35 (528)                  0.18 (37), 0.17
port_counters         1.81 (360)                  1.26 (230), 0.85
tx_fifo               1.62 (382)                  0.22 (52), 0.22
time_unit             1.41 (279)                  2.24 (414), 1.78
mac_merge_rx          1.05 (252)                  0.15 (30), 0.15
mac_rx                1.03 (246)                  0.06 (12), 0.05
mac_tx                0.92 (212)                  0.00 (0)
gate_control          0.76 (150)                  2.84 (546), 2.31
tx_queues             0.75 (160)                  0.15 (32), 0.15
host_ingress          0.43 (90)                   1.80 (371), 1.80
buffer_manager        0.95 (192)                  1.04 (216), 1.04
tx_select             0.13 (24)                   1.73 (332), 1.30
credit_shaper         0.00 (0)                    2.47 (388), 0.72
SRAM wrappers         0.00 (0)                    2.32 (489), 1.31
others                0.41 (135)                  0.32 (75)
Total                 30.8 (6,594)                24.1 (4,701)
====================  ==========================  ==========================

The largest words with an enable are configuration and table words that the host writes rarely
(stream_filter key_mac, 4 x 48 bits, no change in the workload; register_file table_write_data, 64 bits,
0.4% of cycles), frame fields that load once a frame (mac_merge_tx, rx_writer lookup fields), the servo's
arithmetic words, which load only while a servo step runs (time_servo multiplicand, sum_bits, carry_bits,
correction, 49 bits each, no change in the workload), and host_egress's output entries (6 x 41 bits). The plain
quiet words are mostly pipeline stages that load on every cycle from inputs that rarely change
(stream_filter's meter stages, time_unit's fraction stages, gate_control's difference).

Clock tree
----------

``scripts/reports/clock_tree.tcl`` on the release's ``3_cts.odb`` gives the structure of clk_core, which
holds all but a few hundred of the registers::

   sinks 25116 (registers 25101, macros 15), tree cells 4513, gates 1002
   register levels: 10:4123 11:20978
   leaf buffers 3571 by size: buf_8:2829 buf_16:742
     sinks per leaf: 1:3 2:20 3:57 4:170 5:535 6:295 7:196 8:2295
     leaf net span um mean 90.3, median 70.1, max 1531.3, total 322536
   gates by level: 7:5 8:73 9:382 10:520 11:22
     cells from gate to its registers (deepest): 0:23 1:725 2:207 3:47
     registers per gate mean 14.1, median 8.0, max 152.0
     gate to its registers um (mean per gate) mean 54.2, median 36.1, max 477.1

The root is a chain of three buf_16 below the core clock mux and the registers sit 10 or 11 levels down. The
kit's Liberty fanout limit of 8 binds the leaves, so most leaf buffers drive 7 or 8 register clock pins, and the
tree builder made them buf_8 and buf_16 for a load of about 20 fF. The 1,002 clock gates sit one to three
levels above their registers, most with one buffer between, and 36 um on median from them. On the placement
estimate (``scripts/reports/clock_power.tcl``) the buf_8 leaves take 25.6 mW: 14.3 mW of their own internal
power and 11.3 mW for their wires and the register clock pins that they drive.

Plan
----

Release 1.1 puts the registers with an enable behind clock gates whose enable is the register's existing load
condition, and plans the tree for the lower load.

==================================================  ==================================================
Change                                              Expected saving
==================================================  ==================================================
Gates on the words with an enable, unit by unit     About 28 mW of register clock pins (6,594 bits,
                                                    less what their enables leave on) and about 8 mW
                                                    of leaf buffers behind the new gates, less about
                                                    1 mW for the new gates
One gate above each table of entry gates            About 1.5 mW, most of it the 539 lane gates of
(register lanes, link entries, queue entries)       the register file, whose own clock pins run on
                                                    every cycle
A planned tree: buf_2 leaves of up to 8 sinks       About 8 mW of leaf buffer internal power at the
within 100 um                                       release's load, less as gating stops more leaves
==================================================  ==================================================

The plain words stay on the free clock: they load on every cycle, so a gate would need a new enable and would
change what the register holds. Words whose load condition is a late path, comes from another clock domain or
is true in most cycles are left out too, each named in its commit.
