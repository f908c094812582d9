================================================================
54: The kit's extra DRC rules on releases 1.3.1, 1.6.1 and 1.7.1
================================================================

The drc check ran once with the kit's extra rules on each fixed level's GDS from run 51, from a
copy of the level's configuration with ``extra_rules = true`` and the DEF, GDS and synthesized
netlist copied aside, which was not committed (``signoff run COPY.toml --only drc -j 2``). The
three ran side by side beside runs 52 and 53 and CI.

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
     - Result
     - Time
   * - ``nce_d32``
     - c932dc69...
     - PASS, 862 rules, 0 errors
     - 2 h 29 min
   * - ``nce_lp``
     - 3f1704d8...
     - PASS, 862 rules, 0 errors
     - 1 h 19 min
   * - ``nce_q1p``
     - 9909d55b...
     - PASS, 862 rules, 0 errors
     - 1 h 15 min

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4524 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

Run 53 rebuilt the same three DEFs byte for byte from a clean checkout, so the results stand for
the releases. The SRAMs stay black boxes, and density is not checked.
