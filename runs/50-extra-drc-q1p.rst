=======================================================================
50: The kit's extra DRC rules on the single-port queue derivative's GDS
=======================================================================

As for the earlier releases, sign-off leaves the kit's extra DRC rules out above 10,000 cells,
because they run on one core. The drc check ran once with them, alone, on the GDS of run 47's
layout D, from a copy of ``signoff/nce_q1p.toml`` with ``extra_rules = true`` and the DEF, GDS and
synthesized netlist copied aside, which was not committed:

.. code-block:: text

   signoff run EXTRA.toml --only drc -j 2
   PASS  drc          3 of 3 items passed, 4279 s
           deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

The run took 1 hour 11 minutes, beside a sign-off run, CI and the start of run 48. The DEF that
the GDS was made from (3de636d5...) is the one that run 48 rebuilt from a clean checkout, so the
result stands for release 1.7. The SRAMs stay black boxes, and density is not checked.
