===================================================
38: The kit's extra DRC rules on the spares' GDS
===================================================

As for the earlier releases (runs 15, 19, 25 and 33), sign-off leaves the kit's extra DRC rules
out above 10,000 cells, because they run on one core. The drc check ran once with them, alone, on
the GDS of release 1.4's candidate 3 (run 35), from a copy of ``signoff/nce_spares.toml`` with
``extra_rules = true`` and the DEF and GDS copied aside, which was not committed:

.. code-block:: text

   signoff run EXTRA.toml --only drc -j 2
   PASS  drc          3 of 3 items passed, 4122 s
           deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

The run took 1 hour 9 minutes, beside runs 35 and 36. It was started twice before on the GDS of
candidates 1 and 2 and stopped when each was replaced. The DEF that the GDS was made from
(08827bd2...) is byte for byte the one that run 36 built from a clean checkout of the release
commit, so the result stands for release 1.4. The SRAMs stay black boxes, and density is not
checked.
