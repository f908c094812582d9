=========================================================
33: The kit's extra DRC rules on the derivative's GDS
=========================================================

As for releases 1.0 to 1.2 (runs 15, 19 and 25), sign-off leaves the kit's extra DRC rules out
above 10,000 cells, because they run on one core. The drc check ran once with them, alone, on the
GDS of run 29, from a copy of ``signoff/nce_d32.toml`` with ``extra_rules = true`` that was not
committed:

.. code-block:: text

   signoff run EXTRA.toml --only drc -j 2
   PASS  drc          3 of 3 items passed, 7677 s
           deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

The run took 2 hours 8 minutes, against 1 hour 31 minutes for the grade's GDS, and was started as
soon as run 29's layout had passed sign-off's other checks, beside runs 30 and 31 and CI. The DEF
that the GDS was made from is byte for byte the one that run 31 built from a clean checkout of the
release commit, so the GDS differs only in its date stamps, and the result stands for release
1.3. The SRAMs stay black boxes, and density is not checked.
