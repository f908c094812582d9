================================================================
58: The kit's extra DRC rules on releases 1.3.2, 1.6.2 and 1.7.2
================================================================

The drc check ran once with the kit's extra rules on each level's GDS from run 55, from a copy of
the level's configuration with ``extra_rules = true`` and the DEF, GDS and synthesized netlist
copied aside, which was not committed (``signoff run COPY.toml --only drc -j 2``). The three ran
side by side beside run 56's last sign-off, the clean checkout of run 57 and CI.

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
     - Result
     - Time
   * - ``nce_d32``
     - c825ca92...
     - PASS, 862 rules, 0 errors
     - 2 h 22 min
   * - ``nce_lp``
     - 571354df...
     - PASS, 862 rules, 0 errors
     - 1 h 18 min
   * - ``nce_q1p``
     - 676061eb...
     - PASS, 862 rules, 0 errors
     - 1 h 14 min

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4419 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

The ``nce_lp`` GDS is the one written from the repaired DEF. The SRAMs stay black boxes, and
density is not checked.
