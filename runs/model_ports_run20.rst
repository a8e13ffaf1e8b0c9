Timing model at the host stream and AXI4-Lite ports, layout run 20
===================================================================

The review of release 1.0 found that the Liberty model read the host stream
inputs 15 to 17 ps better than flat timing at setup (slow corner, +2,182 ps
against +2,167 ps). All runs here are on the 6_eco layout of run 20, with the
release 1.0 views and parasitics, and ``make check-model-ports`` on two cores.

Cause
-----

We took the worst host input, m_axis_rx_tready into
u_host_egress.delivered_length[9] at the slow corner, and compared the two
timings path by path.

==================================================  ========  ========
Setup, slow corner (ns)                             Flat      Model
==================================================  ========  ========
launch clock, reference register or chip register   2.2588    2.2432
input budget                                        3.4000    3.4000
port driver sg13g2_buf_4 (input slew)               0.0212    0.0214
                                                    (0.0505)  (0.0518)
clk_core port driver at the capture edge            0.0203    0.0204
port to D less capture clock, plus setup            0.4265    0.4275
credit for a shared clock path                      0         0
slack                                               2.1670    2.1823
==================================================  ========  ========

The block's constraints put the input budget after the late arrival of one
register clock pin, u_port_a.u_counters.g_pending[0].count[0]. The chip-side
constraints launched from the mean late arrival of all 25,101 clk_core
registers, 15.6 ps earlier, and that is the whole difference. The model's own
check differs from the flat path by 1.0 ps, the driver by 0.2 ps and the slews
by about 1 ps. The timer gives no common-path credit to an input delay that
counts from a reference pin, so there is none to lose. The derates are the same
in both. The model was written without driving cells, so the clock port's
driver is not counted into its arcs. At hold the reference register is 13.1 ps
(slow) and 18.1 ps (fast) above the mean, which made the model pessimistic
there by the same amount.

The old check compared only the worst path of each group, against a bar of 5 ps
or 1% either way. Comparing every port showed two more faults once the anchor
was right:

* Up to 1.0 ps (slow) and 0.4 ps (fast) of optimism at about a hundred inputs,
  from interpolating the model's check tables between slew points.
* s_axis_tx_tuser[0] and [3] read 40.7 and 15.6 ps better than flat at hold
  (slow), 17.8 and 7.5 ps (fast). Their port nets are long (0.20 and 0.12 pF).
  The chip times its driver into the model's pin as one lumped capacitance,
  which gives 0.1960 ns where the flat timing gives 0.1482 ns into the real RC
  net.

Fix
---

The flat session now reports the reference register of clk_core and clk_bus,
taken before the parasitics are read, as the constraints took it, with its
arrivals after them. The model is timed from those arrivals, and the
integration notes list them. ``flow/model_margin.py`` raises every setup and
hold check of the host stream and AXI4-Lite inputs by 2 ps when the views are
written, and every hold check also by the delay that sg13g2_buf_4 adds for the
pin's capacitance, which bounds the lumped load's overstatement. In all the hold
checks rise by 5.7 to 242.4 ps (slow) and 3.5 to 80.7 ps (fast). The check now compares every port, fails on any optimism
and allows pessimism only up to the bounds in
``scripts/checks/model_pessimism.txt``.

Results
-------

Before, with the release 1.0 views and the mean anchor::

    pass slow host_in setup worst slack: model +2182.3 ps, flat +2167.0 ps
    FAIL slow host_in hold worst slack: model +370.7 ps, flat +384.8 ps
    pass fast host_in setup worst slack: model +3770.9 ps, flat +3753.5 ps
    FAIL fast host_in hold worst slack: model +134.0 ps, flat +152.5 ps
    model ports: FAIL

After, with views rebuilt from the same layout by the new rule::

    slow host_in setup: model worse than flat by +1.1 to +49.0 ps (listed 50 ps)
    slow host_in hold: model worse than flat by +6.5 to +169.7 ps (listed 170 ps)
    fast host_in setup: model worse than flat by +1.7 to +24.5 ps (listed 25 ps)
    fast host_in hold: model worse than flat by +3.8 to +51.8 ps (listed 52 ps)
    856 port slacks compared, 0 failures
    model ports: PASS

Worst slack of each group, in ps.

=========  =====  ======  =====  ============  =============
Group      Check  Corner  Flat   Model before  Model after
=========  =====  ======  =====  ============  =============
host_in    setup  slow    2167   2182          2165
host_in    hold   slow    385    371           371
host_in    setup  fast    3754   3771          3752
host_in    hold   fast    153    134           145
axil_in    setup  slow    3761   3757          3755
axil_in    hold   slow    415    413           406
host_out   setup  slow    1620   1509          1522
host_out   hold   fast    128    91            74
axil_out   setup  slow    5369   5127          5127
=========  =====  ======  =====  ============  =============

The flat hold figure of axil_out at slow moved from 1,220 to 1,185 ps because
irq now belongs to that group. ``make check-model`` still passes (240 lane
figures within 2 ps), since the margins touch only the host stream and
AXI4-Lite inputs.

The fault ``model_port_arc`` loosens the slow model's setup check of
m_axis_rx_tready by 5 ps. Tried by hand, the damaged copy fails with
``FAIL slow m_axis_rx_tready setup: model optimistic by 2.7 ps`` and the clean
copy passes. The old bar would have let it through. Sign-off's faults check
was not run.

Open
----

Our flat session and the release sign-off run pick different reference
registers (pending row ``model_reference``). The committed views predate the
margins, and sign-off's rebuilt check will differ on the three Liberty views
until they are rebuilt for release 1.1 (pending row ``views_model_margin``).
The typical view was not rebuilt here, because its rule would have remade the
layout in this build folder.
