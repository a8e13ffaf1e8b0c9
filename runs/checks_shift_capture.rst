Own checks in shift and capture on the layout of run 16
========================================================

Our target checks now measure the clock targets in shift mode too, and a new
check times the layout in scan capture (test_mode 1, scan_en 0, scan_clk at
40 ns). Both ran on the ECO round's layout of run 16 (RTL of commit d8d6a76,
flow of commit 0b74c96) with its extracted parasitics, one timer session per
corner and mode, as ``make check-targets check-lanes check-capture``. The func
figures are those of run 16's record, unchanged.

Clock targets in both modes
---------------------------

In shift every domain runs on scan_clk through its root clock mux. The clk_core
pins in shift are the ones that func clocks by clk_core, SRAM clock pins
included, and their arrivals count from the scan_clk port.

==============================  ==========  ==========  ==========  ==========  ========
Target                          func slow   func fast   shift slow  shift fast  limit
==============================  ==========  ==========  ==========  ==========  ========
clk_core insertion              2.550 ns    1.013 ns    3.551 ns    1.349 ns    2.7 ns
clk_core skew                   0.584 ns    0.233 ns    0.584 ns    0.233 ns    0.6 ns
Port A launch skew              85 ps       37 ps       311 ps      129 ps      150 ps
Port A capture skew             21 ps       14 ps       197 ps      87 ps       150 ps
Port B launch skew              85 ps       37 ps       311 ps      129 ps      150 ps
Port B capture skew             84 ps       37 ps       334 ps      139 ps      150 ps
clk_bus outside the registers   0.010 ns    0.037 ns    --          --          0.2 ns
==============================  ==========  ==========  ==========  ==========  ========

Five shift figures fail at the slow corner: the insertion delay and the four
port flop skews. Everything passes at the fast corner and in func.

The shift insertion delay misses its target by 0.851 ns. The path to the latest
pin splits at the clk_core mux as follows:

=================================  =========  ==========  =========  ==========
Stage (ns)                         func slow  shift slow  func fast  shift fast
=================================  =========  ==========  =========  ==========
Clock port to mux input            0.038      0.887       0.013      0.304
Mux                                0.294      0.443       0.113      0.158
Tree from the mux to latest pin    2.218      2.221       0.886      0.888
Insertion                          2.550      3.551       1.013      1.349
=================================  =========  ==========  =========  ==========

The tree after the mux is the same in both modes, so the whole miss lies ahead
of it. The scan_clk pin is on the south edge (x 1,809 um) and the clk_core mux
(u_core_clock_mux.u_cell) sits beside the clk_core pin on the north edge, at
(1,501, 2,000) um. The only cell between them is a repair buffer
(rebuffer5522, sg13g2_buf_1) at y 1,535 um: the edge reaches its input after
0.344 ns over about 1.8 mm of wire, leaves it 0.533 ns later and drives 0.47 mm
on to the mux. The buffer is already in the placed netlist (2_place.v): in func
scan_clk is an input like any other, so the placement stage's repair buffered
its long net as data, and no later stage builds it as a clock. The slow edge
also makes the mux 0.149 ns slower from its scan input than from its
functional one. To meet 2.7 ns the scan_clk edge must leave
the mux within 0.48 ns at the slow corner (1.330 ns now, 0.331 ns in func).
Note that balancing this branch against the clk_core trunk cannot lower the
insertion delay, which counts from the scan_clk pin. What can is a faster
branch (clock buffers sized for the 2.3 mm and kept from timing repair), a
scan_clk feed that enters near the mux, or a mux placed nearer the scan_clk pin,
which moves the crossing onto the func path instead.

The port flop skews in shift come from the difference between the scan_clk
edges rather than from the lane branches. The rising-edge flops of a port see
the rising scan_clk edge and the falling-edge flops the falling one, and the
falling edge leaves the delay cells on the scan inputs of the transmit and
receive muxes later than the rising edge: at the clk_tx mux output by 0.267 ns
at the slow corner, against 0.042 ns for clk_tx in func. At port A's launch
flops the rising-edge flops are clocked 3.580 ns after the scan_clk edge and the
falling-edge flops 3.890 ns after it. No DDR transfer takes place while shifting,
but the target holds in both modes. Delay cells with matched rise and fall, or
a scan balance that also judges the falling edge, would remove it.

The clk_bus balance is now judged against the clk_core registers alone. The 15
SRAM clock pins run 0.238 to 0.430 ns ahead of the register mean at the slow
corner (0.095 to 0.167 ns at fast), and are listed apart. clk_bus stays inside
the register range at its early end (0.269 ns inside at slow) and ends 0.010 ns
(slow) and 0.037 ns (fast) after the latest register, so the verdict and the
figure are those of the old anchor on this layout.

Capture timing
--------------

constraints/capture.sdc is the shift constraints with scan_en held at 0, so the
paths between domains that func treats as asynchronous are timed as transfers
of scan_clk. make check-capture reports:

======  =====  ===========  =========  =====================================================================
Corner  Check  Worst slack  Failing    Worst path
======  =====  ===========  =========  =====================================================================
slow    setup  +1.482 ns    0          rst_core_n to u_port_a.u_txbuf_express.rd_data[14] (reset bound)
slow    hold   +0.325 ns    0          u_port_b.u_gate_control.close_after[6][3] to a scan input (SCD)
fast    setup  +5.633 ns    0          rst_core_n to the same register
fast    hold   +0.101 ns    0          u_port_a.u_counters.g_value[10].stored[21] to a scan input (SCD)
======  =====  ===========  =========  =====================================================================

Capture passes at both corners. The worst setup is the reset ports' bound of
one core period, and the worst hold ends at scan inputs, which the timer still
checks with scan_en at 0. On functional data inputs alone the worst hold is
+0.331 ns at slow and +0.107 ns at fast (u_port_a.u_mac_merge_rx.rx_timestamp[68]
to u_port_a.u_rx_writer.g_timestamp[0].stamp[68]). With the period cut to
2.0 ns in a copy of the constraints the check failed setup at both corners
(-22.898 ns slow, 44,340 failing endpoints), as it must. Capture is not in the
flow's repair scenes, so this margin is what the layout happens to give.

Transmit lanes and common-path credit
-------------------------------------

The timer gives every transmit lane path its credit for the clock path shared
with TXC (147 to 153 ps at slow, 69 ps at fast), signed as it moves the TXC
edge, and the skews already counted it on both sides. The lanes are therefore
judged with the credit, and the judge's sign needed no change. The judge now
fails a hold credit of the setup sign, which would count the credit twice, and
the timer script writes every lane as unsupported when the credit is switched
off: a session with ``sta::set_crpr_enabled 0`` ahead of the script wrote all 40
slow-corner lane paths so, and the lane check failed on the first of them. The
per-lane table with the credit and one lane's path report are in
rgmii_lanes_d8d6a76_credit.rst.

Hold cells on the receive lanes and the stream table inputs
------------------------------------------------------------

Port B's rising-capture lanes do not carry more data delay than port A's: the
data reach the D pins at 2.105 to 2.117 ns at the slow corner in func against
2.085 to 2.105 ns on port A. The difference in their func slacks comes from the
capture clock, which reaches port B's rising capture flops 0.25 ns earlier
(1.176 ns against 1.428 ns). Each lane of both ports carries a
sg13g2_dlygate4sd3_1 from the clock tree stage's hold repair (hold29625 to
hold29658) and another from the route stage's (hold33979 to hold34018).
rxd_b[1] and rx_ctl_b also carry a sg13g2_buf_1 and a sg13g2_dlygate4sd2_1 from
the route stage and a sg13g2_dlygate4sd1_1 from the ECO round.

The worst hold slack of those paths and of the stream table inputs in each
scene (ns):

==========================  =========  =========  ==========  ==========
Endpoints                   func slow  func fast  shift slow  shift fast
==========================  =========  =========  ==========  ==========
Port A rising capture       +0.854     +0.963     +0.788      +0.297
Port B rising capture       +1.117     +1.037     +0.421      +0.123
Stream table inputs         +3.178     +1.325     +3.178      +1.325
==========================  =========  =========  ==========  ==========

The receive lanes' cells serve shift-mode hold at the fast corner, where port
B keeps just over the repair margin. In shift the receive capture flops are
clocked after the mean scan_clk register arrival from which the input delays
count (port A by 0.07 to 0.10 ns and port B by 0.24 to 0.27 ns at fast, 0.09 to
0.17 and 0.47 to 0.55 ns at slow), and port B's mux has 11 scan delay cells to
port A's 8. The clock tree stage
reported both domains 0.43 to 0.51 ns ahead of the core, but it judges each
domain by its mean register arrival on placement estimates, not by the capture
flops at the end of the lane branches. A scan balance that stops on the
capture flops' own arrival, with the lead that the input's hold needs, would
meet that check with the clock instead of with delay cells in the data path,
and give the func setup of both ports back.

The stream table inputs need none of their ECO cells in any scene. On
A_DIN[28], the worst, the ECO round added four sg13g2_dlygate4sd3_1 and a
sg13g2_buf_1 (hold35399 to hold35402, hold35954), 0.974 ns at fast and 2.274 ns
at slow. Without them the input would keep about +0.35 ns at fast and +0.90 ns
at slow in both modes. The ECO log shows where they came from: before the round
no func hold was missed and shift missed by 0.185 ns at most, the round's edits
then moved the stream table's clock tap (0.402 to 0.258 ns ahead) and upsized
its clock buffer, and the hold repair that followed found 327 failing endpoints
with the worst at u_stream_table.u_macro/A_WEN (-1.626 ns) and inserted 1,886
hold buffers. The A_WEN path now keeps +2.434 ns at fast. Our reading is that
the repair timed the edited clock nets on the parasitics read before the edits,
which no longer fit them. We did not rerun the round to confirm it. Repairing
hold only on parasitics of the edited layout (the clock edits in a round of
their own, routed and extracted before the next repair, or the edited nets
estimated again before repair_timing) would remove that padding.

Power and IR drop in shift
--------------------------

Sign-off's power and IR checks can run on a shift workload. [power] takes
mode, workload, from_ns and to_ns, and one configuration file holds one
[power] table, so a second file is needed beside signoff/tsn_controller.toml:
the same content under another name (including the same limits and supply
points) with

::

   [power]
   mode = "shift"
   workload = "test=scan_clock"
   from_ns = "shift_start_ns"
   to_ns = "shift_end_ns"

run as ``signoff run signoff/tsn_controller_shift.toml --only power,ir --out
build/signoff/shift``. ``signoff validate`` accepts its keys. The workload has to
be a bench run that holds test_mode and scan_en at 1, toggles scan_clk at
40 ns (sign-off runs the clock with the most registers at the mode's period,
within 1%) and shifts patterns through the chains for the window, and it must
print the two FIGURE lines named above (or the window is given in ns).

The current workload run cannot serve, and sign-off does not stop it. A run of
the power check with mode = "shift" and the func workload (test=workload), on
this layout, passed in 613 s with 92.382 mW and the note "no period was compared
at scan_clk: these clocks stand still in the workload or start inside the
block". That figure is the func workload's activity timed under the shift
constraints, not shift power. With the scan_clock run the same note must be
absent, which shows that scan_clk ran at its period in the window. IR drop was
not run in shift.
