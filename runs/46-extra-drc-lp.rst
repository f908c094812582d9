==================================================================
46: The kit's extra DRC rules on the low-power base revision's GDS
==================================================================

As for the earlier releases, sign-off leaves the kit's extra DRC rules out above 10,000 cells,
because they run on one core. The drc check ran once with them, alone, on the GDS of run 43's
candidate, from a copy of ``signoff/nce_lp.toml`` with ``extra_rules = true`` and the DEF and GDS
copied aside, which was not committed:

.. code-block:: text

   signoff run EXTRA.toml --only drc -j 2
   PASS  drc          3 of 3 items passed, 4184 s
           deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

The run took 1 hour 10 minutes, beside runs 44 and 45 and a CI run. The DEF that the GDS was made
from (f491fbd6...) is byte for byte the one that run 44 built from a clean checkout, so the result
stands for release 1.6. The SRAMs stay black boxes, and density is not checked.
