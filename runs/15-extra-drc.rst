=================================
15: The kit's extra DRC rules
=================================

Sign-off leaves the kit's extra DRC rules out above 10,000 cells, because they run on one core.
The drc check ran once with them, alone, on the GDS of run 11, from a copy of
``signoff/nce.toml`` with ``extra_rules = true`` that was not committed:

.. code-block:: text

   signoff run EXTRA.toml --only drc -j 2
   PASS  drc          3 of 3 items passed, 10420 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, ...
           note: density was not checked

The run took 2 hours 54 minutes, nearly all of it in the extra rules. Run 13's GDS, the release,
holds the same records as run 11's apart from the date stamps of the library and its cells, and
its DEF is the same file, so the result stands for the release. The SRAMs stay black boxes, and
density is not checked by either deck.
