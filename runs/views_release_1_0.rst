Hand-off views of release 1.0
=============================

``make views`` was added for release 1.0 and run on the layout of run 20 (stage
6_eco). It writes the timing models and SPEF at the slow, typical and fast
corners, one corner a router session, the LEF abstract, the netlist, the GDS,
the SDC of each mode and the chip's constraints around the model, the scan
description and the per-lane RGMII tables. Four checks of our own read them,
and each is planted with a fault in sign-off's faults check.

Repeatability
-------------

A clean clone of commit 0534bdb, built with ``make eco THREADS=8``, took 491 s
from synthesis to the ECO round's views and gave the signed-off layout byte for
byte (DEF of every stage, netlist, Liberty and SPEF files). Only the GDS
differed, in its time stamps. The GDS is now streamed without them, and two
streams of the same DEF gave the same SHA-256. The release run's clean clone of
commit 3f7127b built the same five large views, with the sums that the release
notes list.

Checks
------

``make check-lef``, the LEF against the DEF::

    PASS signal pins: 275 compared for direction, layer and box within 1 nm, 0 differ
    PASS supply VDD: USE POWER, 40 TopMetal1 shapes in LEF, 40 in the DEF pin, 40 TopMetal1 wires of the net, other layers none
    PASS blockage Metal2: 549 boxes cover 99.9977% of the die, 275 pins, 0 open areas away from pins, 0 pins blocked
    PASS blockage TopMetal1: 241 boxes cover 92.2561% of the die, 80 pins, 0 open areas away from pins, 0 pins blocked
    PASS free TopMetal2: 0 blockages
    PASS lef_vs_def: 14 of 14 checks pass

The router's own detailed abstract failed all six blockage checks of this
script, and a whole-die blockage failed because it covers the pins. A pin moved
by 0.5 um fails the signal pin check (fault ``lef_pin_moved``).

``make check-model``, each corner's model alone in a chip-side wrapper under
``constraints/chip_side.sdc``, against the flat per-lane tables::

    240 lane figures compared, 0 outside 5 ps or 1%
    model lanes: PASS

The model's arcs carry no on-chip variation. With the block's derates applied
to them, the model gives each lane's arrival at its port within 2 ps of the
flat timing. The flat tables take credit for the clock path that a lane flop
shares with the TXC flop (171 ps slow, 74 ps fast), which a Liberty model
cannot carry, so the check takes the tables' listed credit off the model's
skew and slack before it compares. The first try, without the derates, read
every transmit lane 30 ps off at the slow corner. One lane's arcs moved by 20 ps
fail four figures (fault ``model_lane_arc``)::

    FAIL slow txd_a[2] TXC rise early skew: model -161.8 ps, table -180 ps
    FAIL slow txd_a[2] TXC rise setup slack: model +32.8 ps, table +55 ps
    FAIL slow txd_a[2] TXC rise hold slack: model +88.2 ps, table +70 ps
    240 lane figures compared, 4 outside 5 ps or 1%

``make check-model-ports``, the worst host stream and AXI4-Lite paths by the
model against flat timing, fails. It is listed in signoff/pending as
``model_ports``::

    pass slow axil_in setup worst slack: model +3757.4 ps, flat +3761.4 ps
    FAIL slow axil_out setup worst slack: model +5126.6 ps, flat +5368.6 ps
    pass slow host_in setup worst slack: model +2182.3 ps, flat +2167.0 ps
    FAIL slow host_in hold worst slack: model +370.7 ps, flat +384.8 ps
    FAIL slow host_out setup worst slack: model +1508.5 ps, flat +1619.6 ps
    FAIL fast host_out hold worst slack: model +91.1 ps, flat +128.0 ps

The block's port budgets count from a register clock pin inside the block, and
the flat timing gives credit for the clock path that the launching or
capturing register shares with it. The chip-side constraints place the chip's
registers at the mean early and late insertion delay instead. That brought the
AXI4-Lite inputs within 4 ps (the mean alone had left them 130 ps off), but the
outputs keep the credit that only the flat timing sees.

``make check-scan-description``, the scan description against a fresh scan
flush of the final netlist: eight chains, 3,230 flops each except chain 7 with
3,225, seven lockup latches (two in each of chains 0 to 2, one in chain 3), order equal to the chain listing,
and the shift latency that the description predicts equal to the one the flush
measures. A chain one flop short fails it (fault ``scan_description_length``).

``make check-integration-tables``: the pin and clock tables of the integration
notes equal fresh ones. A pin moved by 7 um in the committed table fails it
(fault ``stale_pin_table``).

A sign-off run of only the faults and rebuilt checks with these four faults
(and the earlier one of the verify failure run) passed: 5 of 5 faults caught in 427 s, and the
nine committed views equal to fresh ones.
