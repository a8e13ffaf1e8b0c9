tsn_controller integration notes
================================

``tsn_controller`` is delivered as one flat hard block with GDS, LEF, a
Liberty model that carries the RGMII port timing, the netlist, SPEF and an SDC
for each mode. This note lists what the chip must provide around it. Port
meanings are in the interface document and the internal design in the
specification.

Clocks
------

========= ============================== ===============================================================
Port      Source on the chip             What the block assumes
========= ============================== ===============================================================
clk_core  chip clock pad, 117.5 MHz      insertion delay inside the block about 2.7 ns
clk_bus   chip divider from clk_core,    rising edges together with every second clk_core rising edge at
          58.75 MHz                      the ports, within 0.1 ns; all bus to core paths are timed
clk_tx    25 MHz reference pad           50% duty cycle, asynchronous to the other clocks
rxc_a     PHY A, 25 MHz ±100 ppm         asynchronous to every other clock
rxc_b     PHY B, 25 MHz ±100 ppm         asynchronous to every other clock
scan_clk  tester, 25 MHz                 shift mode only
========= ============================== ===============================================================

The SDC defines clk_bus at its own port with the same phase as clk_core.
clk_bus and clk_core share no clock path inside the block, so any offset
between their edges at the ports comes straight out of the hold margin of the
bus to core paths. The divider should therefore sit close to the block's north
edge and both nets should be balanced to the ports.

TXC of both ports is forwarded from clk_tx inside the block. The PHYs must run
with their RGMII internal delay enabled in both directions, since the block
sends data edge-aligned with TXC and expects receive data centred by the PHY.
The pad ring and package must keep within 200 ps of the RGMII allowance of
±500 ps, which leaves the block ±300 ps at its ports.

Modes and scan
--------------

In functional mode test_mode and scan_en are 0. In shift mode both are 1 and a
clock mux at the root of each functional domain selects scan_clk, so all eight
chains shift at 25 MHz on one clock. Capture for stuck-at patterns uses
scan_clk with test_mode 1 and scan_en 0. The block is signed off in functional
and shift modes. Capture is timed by our own capture-mode report (make
check-capture, scan_clk at 40 ns, both corners), outside sign-off, and the
chip's test timing should still confirm hold in capture at the chip's clock
skews.

The nine SRAM macros are not reachable by scan. Their BIST inputs are tied off
inside the block and A_DLY and B_DLY are tied to 1. The gate lists and the
stream table can be written and read back through the AXI4-Lite windows, and
the transmit and receive buffers are exercised only by frame traffic, for
example with the PHY in loopback.

Resets
------

Each of the five domains has its own active-low reset port, and each may be
reset alone. In functional mode a reset is synchronized into its domain for
assertion as well as release, so the domain's clock must run while the reset is
low. The minimum low times are in the interface document (32 clk_core, 8
clk_bus, 8 clk_tx, 8 rxc cycles). A PHY that stops RXC while in reset must be
released before rst_rxa_n or rst_rxb_n is released, or the receive domain must
be reset again once RXC runs.

At power-on we expect all five resets to be asserted together and held until
every clock has run for its minimum; they may then be released in any order.
No port takes a transfer while the logic behind it is in reset, and every port
is ready within 8 cycles of its clock after the last reset behind it is
released.

In shift mode the reset ports act directly on their domains and must be held
high.

The reset synchronizers have no reset of their own. In silicon and in a
four-state simulation the domain resets are level-sensitive, so holding the
ports low from power-on is enough. A two-state simulation of the block (as in
Verilator) starts these flops at 0 and so sees no falling edge on the domain
resets, and clock-gated registers with a non-zero reset value then never take
it. A chip-level testbench in a two-state simulator must start the reset ports
high and pull them low with the clocks running, as our testbench does.

Pins
----

The die is 3,069 x 2,200 um. Pins are on two edges only:

* North, between the two macro columns (x about 739 to 2,330 um): the host
  streams, the AXI4-Lite port, irq, clk_core, scan_clk, rst_core_n, clk_bus
  and rst_bus_n. scan_clk sits beside clk_core, because both feed the core
  clock mux there. The DMA is expected beside this edge (3.4 ns of the cycle on
  each side of the host streams) and the AXI4-Lite bridge across the die (9.4
  ns).
* South, from x about 1,349 um: both RGMII ports in pad order with clk_tx
  between them, then rst_rxa_n, rst_rxb_n and the other test pins (scan_en,
  test_mode, scan_in, scan_out). The order is given in the specification and
  must match the pad ring.

East and west edges carry no pins.

Power
-----

The block routes signals on Metal1 to Metal5 and builds its grid on Metal1
rails, horizontal Metal5 straps and vertical TopMetal1 straps. TopMetal2 over
the block belongs to the chip.

The block's power analysis assumes a chip TopMetal2 grid of horizontal VDD and
VSS strap pairs every 200 um that connects to every block TopMetal1 strap it
crosses. Those crossings are the supply points of the block's analysis. A
coarser chip grid needs a new IR analysis of the block.

The static IR drop limit of the block is 3% of the supply per rail, from those
TopMetal2 connection points to every cell inside the block. The drop in the
chip's grid and package up to those points adds to it and must be held within
the chip's own share of its budget.
