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
