==========================================================
25: The kit's extra DRC rules on the 130 MHz grade's GDS
==========================================================

As for releases 1.0 and 1.1 (runs 15 and 19), sign-off leaves the kit's extra DRC rules out above
10,000 cells, because they run on one core. The drc check ran once with them, alone, on the GDS of
run 24, from a copy of ``signoff/nce_130mhz.toml`` with ``extra_rules = true`` that was not
committed:

.. code-block:: text

   signoff run EXTRA.toml --only drc -j 2
   PASS  drc          3 of 3 items passed, 5431 s
           deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The run took 1 hour 31 minutes and was started as soon as run 24's layout was final, beside the
sign-off of run 24 and the clean checkout of run 26. The DEF that the GDS was made from is byte
for byte the one that run 26 built from a clean checkout of the release commit, so the GDS differs
only in its date stamps, and the result stands for release 1.2. The SRAMs stay black boxes, and
density is not checked.
