DRC with the kit's extra rules on the release layout
====================================================

Sign-off leaves the kit's extra DRC rules out of a release of over 10,000
cells, so they were run once on the release layout by ``make
signoff-extra-drc``: sign-off's drc check alone, with ``extra_rules = true`` in
``signoff/tsn_controller_extra_drc.toml``, on the GDS of layout run 20 (stage
6_eco), at 4 jobs beside other work. The GDS was the one streamed before time
stamps were dropped, with the same shapes.

::

    PASS  drc          3 of 3 items passed, 5535 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads "ran 862 KLayout rules", against 590 rules of the main set
in the release run, and no rule left a marker. The run took 1 h 32 min of wall
time and at most 8.5 GB of memory. The extra rules found nothing to fix, so no
rule is listed. Density was not checked, and the SRAMs stay black boxes.
