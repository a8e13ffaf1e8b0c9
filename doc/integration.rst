tsn_controller integration notes
================================

``tsn_controller`` is delivered as one flat hard block with GDS, LEF, a
Liberty model that carries the RGMII port timing, the netlist, SPEF, an SDC
for each mode and corner, and the chip's SDC around the model. The views are
those of the ECO round (stage 6_eco) of layout run 24, which carries the RTL
of release 1.3. Its outline,
pins and supply straps are those of release 1.0 (layout run 20, ``make
check-outline``), so a chip floorplanned for release 1.0 or 1.1 takes it
unchanged. This note lists what the chip must provide around the block. Port
meanings are in the interface document and the internal design in the
specification.

The pin, clock and reference register tables below are generated from that
layout, from our own timing reports on it and from the figures of the views'
constraints by ``make integration-tables``, which writes them into the views
folder. ``make check-integration-tables`` compares the copies
included here with fresh ones and fails on any difference.

Outline and pins
----------------

The die is 3,068.16 x 2,199.96 um (6.75 mm²), with the origin at its
south-west corner. Signal pins are on Metal2 at the north and south edges only.
The north edge holds the host streams, the AXI4-Lite port, irq and the clock
and reset pins of clk_core and clk_bus, with scan_clk beside clk_core because
both feed the core clock mux there. The south edge holds both RGMII ports in
pad order with clk_tx and rst_tx_n between them, then the receive resets and
the test pins. That order must match the pad ring. VDD and VSS are pins on
the block's vertical TopMetal1 straps (see Power below) and are not listed.

.. include:: generated/pins.rst

Clocks
------

========= ============================== ===============================================================
Port      Source on the chip             What the block assumes
========= ============================== ===============================================================
clk_core  chip clock pad, 117.5 MHz      insertion delay inside the block as in the table below
clk_bus   chip divider from clk_core,    rising edges together with every second clk_core rising edge at
          58.75 MHz                      the ports, within 0.1 ns either way
clk_tx    25 MHz reference pad           50% duty cycle, asynchronous to the other clocks
rxc_a     PHY A, 25 MHz ±100 ppm         asynchronous to every other clock
rxc_b     PHY B, 25 MHz ±100 ppm         asynchronous to every other clock
scan_clk  tester, 25 MHz                 shift and capture only
========= ============================== ===============================================================

The insertion delays inside the block, measured on layout run 24 at both
corners, are the following. The port constraints of the host streams and the
AXI4-Lite port place the chip's registers at the arrival of one block register
on the same clock, the one nearest the mean of them all (see Constraints of
each mode), so the chip's tree should reach its sinks near that mean.

.. include:: generated/clocks.rst

clk_bus phase. The SDC defines clk_bus at its own port with the same phase as
clk_core, and the two clocks share no clock path inside the block. Any offset
between their edges at the ports therefore moves the bus to core and core to
bus paths directly. The chip must deliver every clk_bus rising edge within
0.1 ns of the matching clk_core rising edge at the block's ports. The block
was timed with exactly that offset in both directions, and the margins given
under the table above (our flat timing of layout run 24) are what remains
after it. The divider should sit close to the north edge, with both
nets balanced to the ports.

TXC of both ports is forwarded from clk_tx inside the block. Its duty cycle at
the port is 49.5 to 50.9% at the slow corner and 49.8 to 50.4% at the fast
corner (layout run 24, our target check).

RGMII timing
------------

The PHYs must run with their RGMII internal delay enabled in both directions,
because the block sends data edge-aligned with TXC and expects receive data
centred by the PHY. The RGMII allowance of ±500 ps between data and clock is
split as follows.

======================= ============ ==========================================================
Share                   Budget       Held by
======================= ============ ==========================================================
the block, at its pins  ±300 ps      the block's own timing, in every view
pad ring and package    200 ps       the chip, which must keep every lane within this share
======================= ============ ==========================================================

On layout run 24 every transmit lane changes between -211 and +125 ps of its
TXC edge at the slow corner, inside a window of -250 to +150 ps that is ±300
ps less the clock uncertainty of the constraints. The receive capture flops
keep at least +600 ps of setup and +524 ps of hold at both corners. Both
results come from our lane check (``make check-lanes``). The per-lane tables
are the committed view views/rgmii_lanes.rst.

Constraints of each mode
------------------------

The views hold the constraints of both modes at each corner
(``tsn_controller_func_slow.sdc``, ``_func_typ.sdc``, ``_func_fast.sdc`` and
the same three of ``shift``), for timing the block flat from its netlist and
the SPEF of the same corner. Each file stands alone and sources nothing. The
project's own constraints, which sign-off reads, count every host stream,
AXI4-Lite and scan port budget from one register clock pin of the port's
clock, the rising-edge register whose arrival lies nearest the mean of that
clock's registers (the reference register). Sign-off's SDC procedures pick it
when the file is read. ``make views`` makes that pick on the hand-off layout
for each mode and corner, before the parasitics are read as our flat timing
does, and writes the pin into the views' files by name. The rest is copied
unchanged, with the clock tree taken as built (propagated clocks). The pick
differs between corners, so each corner has its own file.

.. include:: generated/references.rst

Sign-off picks the reference register with its parasitics read and ours is
picked before them, so sign-off's can lie elsewhere in the spread of
arrivals. On layout run 24 the largest difference between the two is
20.9 ps (clk_core at the typical corner, late arrivals) (``make report-reference-spread``, which times both pins with
sign-off's own parasitics and fails where the views' 70 ps input margin does
not cover the difference). The views count from ours, and our flat timing
under them keeps positive slack at every port (below).

``make check-view-constraints`` reads each mode's file of each corner alone on
the views' netlist, in a timer session that sources nothing else, and compares
the constraints that the timer writes back with those that it writes from the
project's own constraints in the session that made the pick. On layout run 24
all six files are equal to them, line for line (948 written lines in each
functional file, 866 in each shift file). The check also fails on any file of
the views, the chip-side ones included, that sources a file or needs sign-off's
procedures, a session variable, the environment or an absolute path (faults
``view_sdc_sources_helper`` and ``view_sdc_reference_moved``).

Timing model and chip-side constraints
--------------------------------------

The Liberty models in views/ (``tsn_controller_slow.lib``, ``_typ.lib`` and
``_fast.lib``) are written from the routed block with that corner's
parasitics, one corner a session. Every output carries its clock-to-output
arcs from its clock, each transmit lane and TXC from both clk_tx edges, every
input its setup and hold against its clock (both RXC edges for the receive
lanes), and each clock pin its insertion delay. The arcs carry no on-chip
variation: the chip applies the block's derates (0.95 early, 1.05 late) to
them.

``views/tsn_controller_chip_side_slow.sdc`` and ``_fast.sdc`` hold the
constraints that the chip applies at the block's pins when it times the block
by the model of that corner. ``make views`` writes them from the project's
chip-side constraints with the figures of the corner as numbers, so the chip
sets nothing before reading them. The chip's registers on the host stream and
AXI4-Lite ports are placed at the arrival of the reference register of the
functional file of the same corner (table above), launching at its late
arrival and capturing at its early one for setup, and the other way round for
hold. The RGMII receive lanes keep the block's own window against RXC. The
typical model has no chip-side constraints.

A Liberty model has no clock path shared between two arcs. Inside the block
each transmit lane flop shares most of the clk_tx tree with the TXC flop, and
the model carries that part in the lane's arc and again in TXC's. With the
derates the timer takes it late for one and early for the other, which no real
edge does, and the block's own timing gives the difference back as credit for
the common path (table above). The chip-side constraints therefore widen each
lane's window against the model's TXC edge by exactly the credit of that lane,
edge and corner. At the slow corner, for example, the lanes of port A's
rising TXC edge have an output delay of -0.4431 ns for setup and +0.4431 ns
for hold in place of the window's -0.3 and +0.3 ns. By the model the transmit
lanes then keep the slack of the per-lane tables, at least +26 ps of setup
and +39 ps of hold at the slow corner and +94 ps and +166 ps at the fast
corner. The credit is what the derates of 0.95 and 1.05 above make of the shared path, so the
widening holds for those derates. A chip that derates the model's arcs
otherwise must scale it with the spread between its early and late derates
(0.10 here).

``make check-model`` times each corner's model alone in a wrapper under the
chip-side constraints of that corner, as they are delivered, and compares
every transmit lane's setup and hold slack at each TXC edge and every receive
lane's setup and hold slack with the flat per-lane tables, within 5 ps or 1%,
with nothing added or taken off. On layout run 24 all 160 figures agree, and
the transmit lanes read 0.2 to 1.5 ps less by the model than in the tables. A
model with one lane's arcs moved by 20 ps fails the check, and so do
chip-side constraints that keep the bare window of ±0.3 ns (faults
``model_lane_arc`` and ``chip_side_without_credit``).

``make check-model-ports`` compares the worst setup and hold slack of every
host stream and AXI4-Lite port (irq included) by the model under the
chip-side constraints with flat timing under the views' functional
constraints of the same corner, at both corners. The model must never read
better than flat, and may read worse only up to the bound listed for its group
in ``scripts/checks/model_pessimism.txt``. Two sources of optimism are removed
when the views are written (``flow/model_margin.py``). The model's check
tables are interpolated between slew points, which left up to 1.0 ps, so every
setup and hold check of these inputs is raised by 2 ps. The chip also times its
driver into each pin as one lumped capacitance, which overstates the delay into
a long port net. On layout run 20 s_axis_tx_tuser[0] (0.20 pF) then read
41 ps better than flat at hold. Each hold check is therefore raised by the
delay that the specified port driver (sg13g2_buf_4) adds for the pin's
capacitance, so in all the hold checks of layout run 24's slow model rise by
6 to 71 ps, and every input check by another 70 ps for sign-off's reference
register (above).

On layout run 24 all 856 port slacks are positive in both views, and the
model never reads better than flat. It reads worse than flat as follows, in
ps, within the bounds that scripts/checks/model_pessimism.txt lists for this
layout, so ``make check-model-ports`` passes.

========= ====== ======= =======
Group     Check  Slow    Fast
========= ====== ======= =======
host_in   setup  71-74   71-73
host_in   hold   75-99   73-82
axil_in   setup  71-77   71-75
axil_in   hold   76-128  74-90
host_out  setup  96-125  40-53
host_out  hold   120-123 51-53
axil_out  setup  250-278 107-121
axil_out  hold   248-274 106-119
========= ====== ======= =======

At the outputs the flat timing gives credit for the clock path that the
launching register shares with the reference register, which a Liberty model
cannot carry. The 20 checks of the unused AXI4-Lite address and protection
bits have no path in either view. A model whose m_axis_rx_tready setup check
is 80 ps looser fails the check (fault ``model_port_arc``).

Resets
------

Each of the five domains has its own active-low reset port, and each may be
reset alone. In functional mode a reset is synchronized into its domain for
assertion as well as release, so the domain's clock must run while the reset is
low. A reset port must stay low for at least the following (from the interface
document, Resets).

=========== ======================== ==================================
Reset       Minimum low time         In the other clocks it must clear
=========== ======================== ==================================
rst_core_n  32 clk_core (272 ns)     16 clk_bus, 7 clk_tx and rxc
rst_bus_n   8 clk_bus (136 ns)       16 clk_core
rst_tx_n    8 clk_tx (320 ns)        38 clk_core
rst_rxa_n   8 rxc_a (320 ns)         38 clk_core
rst_rxb_n   8 rxc_b (320 ns)         38 clk_core
=========== ======================== ==================================

At power-on we expect all five resets to be asserted together and held until
every clock has run for its minimum. They may then be released in any order.
No port takes a transfer while the logic behind it is in reset, and every port
is ready within 8 cycles of its clock after the last reset behind it is
released.

A PHY that stops RXC while in reset must be released before rst_rxa_n or
rst_rxb_n is released, or the receive domain must be reset again once RXC
runs. In test mode the synchronizers are bypassed, and the resets are then
held high (see Scan and test pins).

The reset synchronizers have no reset of their own. In silicon and in a
four-state simulation the domain resets are level-sensitive, so holding the
ports low from power-on is enough. A two-state simulation of the block (as in
Verilator) starts these flops at 0 and so sees no falling edge on the domain
resets, and clock-gated registers with a non-zero reset value then never take
it. A chip-level testbench in a two-state simulator must start the reset ports
high and pull them low with the clocks running, as our testbench does.

Each domain's reset leaves its synchronizer through the bypass mux, which sits
at the centre of the domain's reset pins. From there two delay cells and a
buffer tree of fanout 8 reach the pins. The delay cells hold the release back
by about 1.2 ns at the slow corner, which gives removal the same margin that
recovery has. The figures below are from layout run 24 (func, from the mux
output), and the port adds its own buffers and wire ahead of the mux.

==========  =====  ======  ======================  ======================  ==============
Domain      Pins   Levels  Insertion, slow (ns)    Insertion, fast (ns)    Recovery and
                                                                           removal, slow
==========  =====  ======  ======================  ======================  ==============
core        26184  7       2.197 to 3.234          0.903 to 1.286          +3.88, +2.50
bus         94     5       1.697 to 2.039          0.699 to 0.841          +13.48, +2.37
tx          134    5       1.973 to 2.593          0.786 to 1.009          +15.97, +2.86
rxa         243    5       1.604 to 1.954          0.671 to 0.811          +17.06, +2.18
rxb         243    5       1.613 to 2.039          0.680 to 0.838          +16.93, +2.20
==========  =====  ======  ======================  ======================  ==============

In test mode the port drives the tree through the mux, and the longest path
from a reset port to a reset pin keeps at least 4.16 ns of the 8.51 ns bound
at the slow corner (the core tree).

Scan and test pins
------------------

================ ===== ==================================================================
Pin              Dir   Use
================ ===== ==================================================================
test_mode        in    0 in functional mode, 1 in shift and capture
scan_en          in    0 in functional mode and capture, 1 in shift
scan_clk         in    scan clock, 25 MHz in shift, 40 ns period in capture
scan_in[7:0]     in    chain inputs, ignored in functional mode
scan_out[7:0]    out   chain outputs
rst_core_n       in    held high in shift and capture
rst_bus_n        in    held high in shift and capture
rst_tx_n         in    held high in shift and capture
rst_rxa_n        in    held high in shift and capture
rst_rxb_n        in    held high in shift and capture
================ ===== ==================================================================

In shift mode a clock mux at the root of each functional domain selects
scan_clk, so all eight chains shift at 25 MHz on one clock. The chains of
layout run 24 hold 3,367 to 3,370 flops each (the layout's scan chain list).
Capture for stuck-at patterns uses scan_clk with test_mode 1 and scan_en 0.

Every reset port is held high from before the first shift cycle until the last
response has been shifted out, and no capture pattern may pulse a reset. With
test_mode 1 the bypass in each reset synchronizer connects the port straight
to its domain's reset tree, so a port reaches the asynchronous reset pins of
its registers with no flop in between (nearly all of the 26,957 registers hang
on one of the five trees). A low reset in shift clears the chains. In capture,
no check times a reset edge against the capture pulse. The shift and capture
constraints only bound each tree at 8.51 ns from its port and leave removal
unchecked, so a reset released close to a scan_clk edge could be taken by some
registers and missed by others. A reset may change only while scan_clk is
stopped, and at least 40 ns (one scan_clk period) must pass before the next
scan_clk edge, which covers the 8.51 ns bound.

Test generation must therefore treat the five reset ports as constant 1, as
the pin records of the scan description do. The reset logic is then not tested
by scan. In test mode nothing observes the functional side of the
synchronizers (the flops that sample, delay and hold the port, and the domain
ready output), and a reset net stuck high is never detected. That logic is
exercised only by the functional testbench (test=resets among others). A chip
that needs these faults covered in production test must add a functional reset
test of its own.

The block is signed off in functional and shift modes. Capture is timed by our
own capture check (``make check-capture``, scan_clk at 40 ns, both corners),
outside sign-off. On layout run 24 it gives a worst setup slack of +4.161 ns
(slow, from rst_core_n to a reset pin of port A's merge transmit words) and a
worst hold slack of +0.092 ns (fast, into a scan input in port B's express
transmit buffer). Every reset tree keeps its 8.51 ns bound (Resets, above).
Held high through capture, as above, the resets make no path in a pattern. The chip's test timing should still
confirm hold in capture at the chip's own clock skews.

SRAMs and their BIST pins
-------------------------

The nine SRAM macros are of three kit types, each behind its own RTL wrapper.

================================= ======================== =================================================
Macro                             Wrapper                  Instances
================================= ======================== =================================================
RM_IHPSG13_2P_512x32_c2_bm_bist   sram_2p_512x32           receive buffer, express and preemptable transmit
                                                           buffers of each port (six)
RM_IHPSG13_1P_256x32_c2_bm_bist   sram_1p_256x32           gate list of each port (two)
RM_IHPSG13_1P_512x64_c2_bm_bist   sram_1p_512x64           stream table (one)
================================= ======================== =================================================

The macros' built-in self-test is not used. Every wrapper ties the BIST inputs
of each macro port to 0 (A_BIST_EN and B_BIST_EN, which keep the functional
inputs selected, and the BIST clock, enables, address, data and bit mask), and
ties A_DLY and B_DLY to 1 as the macro datasheet asks. No BIST pin reaches the
block's ports. The macros are not on scan either. The gate lists and the
stream table can be written and read back through the AXI4-Lite windows, and
the transmit and receive buffers are exercised only by frame traffic, for
example with the PHY in loopback.

Power
-----

The block routes signals on Metal1 to Metal5 and builds its grid on Metal1
rails, horizontal Metal5 straps and vertical TopMetal1 straps. TopMetal2 over
the block belongs to the chip. VDD and VSS each have 40 vertical TopMetal1
straps across the die, which are the block's supply pins.

The block's IR analysis rests on one assumption about the chip. A chip
TopMetal2 grid of horizontal VDD and VSS straps every 200 um connects to every
TopMetal1 strap of the block that it crosses. The analysis feeds the block at
those crossings, 440 points per net at y about 111 um and every 200 um above
it (the supply points are written from the routed DEF by the project's supply
point script). The supply is the kit's nominal 1.2 V core supply. With those
feed points sign-off 15 found a static IR drop of 0.103% (1.24 mV) on layout run 24
with the functional workload (55.68 mW at the typical corner), and the shift
workload (``make signoff-shift-power``) gave 0.042% (0.51 mV at 55.0 mW), both
against a limit of 3% per rail. A coarser or partly connected chip grid needs
a new IR analysis of the block.

The 3% limit covers the drop from those TopMetal2 connection points to every
cell inside the block. The drop in the chip's grid and package up to those
points adds to it and must be held within the chip's own share of its budget.

What was not checked or not signed off
--------------------------------------

Layout run 24 is signed off by sign-off 15, a run with the release bars from a
clean clone of release 1.3 that gave SIGNOFF PASS with 32 checks (see the
sign-off 15 record). The following were not run, not judged by sign-off, or
are known to be open.

========================================= ==============================================================================
Item                                      Status and reason
========================================= ==============================================================================
SRAM contents in DRC and LVS              The three SRAM types are black boxes to DRC and LVS, which check only the
                                          kit's abstract views of them.
DRC extra rules                           Sign-off does not run the kit's extra rules on a block of over 10,000 cells,
                                          so it checks the main rules only (590 rules). One run with the extra rules
                                          (``make signoff-extra-drc``, 862 rules, 92 minutes at 4 jobs) on release
                                          1.0's layout (layout run 20) found no marker. Layout runs 23 and 24 have
                                          not been run with them: they need about 21 GB at 4 jobs, which the
                                          machine cannot spare beside a whole sign-off. The run is not part of the
                                          sign-off verdict.
Density                                   Density was not checked. The chip's fill and density check must cover the
                                          block.
Capture-mode timing                       Timed by our own capture check only, not by sign-off (see Scan and test pins).
Reset logic in scan                       The resets are held high in shift and capture, so scan patterns do not test
                                          the synchronizers' functional side or a reset net stuck high. Only the
                                          functional testbench exercises them (see Scan and test pins).
Counter wrap                              Not exercised. The counters cannot be preloaded, so a wrap takes 2^32 events.
Testbench run time                        The twelve testbench runs, test=selection among them, took 142 s in all
                                          in sign-off 15, over sign-off's 40 s budget, which sign-off only notes. The
                                          simulator schedules arrays whose words sit on different gated clocks
                                          slowly.
Verify failure run                        The 802.3br verify failure after three unanswered verify mPackets needs 3.3 ms
                                          of simulation and runs in CI (``make verify-failure``), not in sign-off, so
                                          the verify attempt count mutant survives sign-off 15's mutant draw.
Mutant survivors                          Four more survivors of that draw have no killing test: a tx_queues entry
                                          without its reset, the stream table wrapper's extra read during a write,
                                          mac_rx's packet_error on a flush or cut, and rx_writer's walker taking a
                                          job while it walks. The run record "Testbench cases for the survivors of
                                          sign-off 07's mutant draw" argues each from the RTL.
Timestamp origin                          The check of the stamp after a time set rests on the testbench's reading of
                                          the cycle in which TIME_CTRL.set loads, which the documents give only as within
                                          4 cycles.
Slow RXC case                             The receive case at -100 ppm is seen to fail only by a testbench fault. No
                                          design fault shows at a slow RXC alone.
Workload transmit lengths                 The workload run transmits minimum frames only, so it never preempts a frame
                                          on transmit under load. Other lengths are checked by directed runs.
Meter reference vectors                   The meter model's vectors are not used. The metering check compares against
                                          a band of green and yellow counts instead.
Timing model reference registers          The views' constraints and the model count from the reference registers
                                          that our flat timing picks before the parasitics are read. Sign-off picks
                                          others, by the difference given in Constraints of each mode. The views'
                                          70 ps input margin is meant to cover it, at the cost of 70 ps of
                                          pessimism at every host stream and AXI4-Lite input check. Picking the
                                          register with the parasitics read would remove most of it, and our flat
                                          timing does not do so.
Typical corner of the views               The typical model has no chip-side constraints, and no check times it or
                                          the typical mode files against flat timing. ``make
                                          check-view-constraints`` reads the typical mode files.
Reset crosstalk                           The router's repair in the route stage, on global-route estimates, reported
                                          7 reset tree nets that switching neighbours could flip (layout run 24). On
                                          extracted wires in the ECO round it reported none. No check of sign-off
                                          covers glitches on reset nets.
Insertion delays of the asynchronous      Our timing report lists only the RGMII flops of clk_tx, rxc_a and rxc_b, so
domains                                   the table above gives no figure for their other registers.
========================================= ==============================================================================
