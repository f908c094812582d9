==================================================
42: The kit's extra DRC rules on the metal fix's GDS
==================================================

As for the earlier releases (runs 15, 19, 25, 33 and 38), sign-off leaves the kit's extra DRC
rules out above 10,000 cells, because they run on one core. The drc check ran once with them,
alone, on the GDS of run 39's layout D, from a copy of ``signoff/nce_eco2.toml`` with
``extra_rules = true`` and the DEF and GDS copied aside, which was not committed:

.. code-block:: text

   signoff run EXTRA.toml --only drc -j 2
   PASS  drc          3 of 3 items passed, 3970 s
           deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

The run took 1 hour 6 minutes, beside runs 40 and 41. It had been started on layout C and stopped
when that layout was replaced, after its final stage's log showed metal inside the clock rule's
spacing (run 39). The DEF that the GDS was made from (0cfc0e38...) is byte for byte the one that run
40 built from a clean checkout of the release commit, so the result stands for release 1.5. The
SRAMs stay black boxes, and density is not checked.
