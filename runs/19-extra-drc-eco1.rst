==============================================
19: The kit's extra DRC rules on the ECO's GDS
==============================================

As for release 1.0 (run 15), sign-off leaves the kit's extra DRC rules out above 10,000 cells,
because they run on one core. The drc check ran once with them, alone, on the ECO's GDS of run
16, from a copy of ``signoff/nce_eco1.toml`` with ``extra_rules = true`` that was not committed:

.. code-block:: text

   signoff run EXTRA.toml --only drc -j 2
   PASS  drc          3 of 3 items passed, 9960 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, ...
           note: density was not checked

The run took 2 hours 46 minutes and was started as soon as the layout of run 16 was final, beside
the other runs. The DEF it was made from is byte for byte the one that the clean checkout of run
17 built, so the GDS differs only in its date stamps, and the result stands for release 1.1. The
SRAMs stay black boxes, and density is not checked.
