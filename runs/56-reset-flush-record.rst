=================================================================
56: Sign-off of releases 1.3.2, 1.6.2 and 1.7.2, figures recorded
=================================================================

Run 56 gave ``nce_d32``, ``nce_q1p`` and ``nce_lp`` a full sign-off each with ``--record`` on run
55's final layouts, side by side at ``-j 5`` (``nce_lp`` at ``-j 6`` after its DEF was
repaired), and wrote their figures into ``runs/signoff.csv``. The bench carried both new cases.

.. code-block:: text

   SIGNOFF PASS nce_q1p: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nce_d32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL nce_lp (not signed off): 28 passed; failed: parasitics; ...
   SIGNOFF PASS nce_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The failed ``nce_lp`` run is the one on the DEF as first written, which run 55 describes. The
``nce_q1p`` and ``nce_d32`` runs read DEFs that the repair left byte-equal, and GDS files that
were written again from them with new time stamps only.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nce_d32``
     - ``nce_lp``
     - ``nce_q1p``
   * - Setup, slow corner (ns), worst path
     - +0.442, ``g_die[25].state[3]`` to ``flag_urgent_read[26]``
     - +0.186, ``u_phy_up_core_sync.stage[1]`` to ``g_die[14]``'s clock gate
     - +1.054, ``cfg_die_mapped[10]`` to ``g_die[10]``'s clock gate
   * - Hold (ns), fast corner
     - +0.058
     - +0.092
     - +0.099
   * - ``power_mw``, clock power (mW)
     - 16.235, 5.953
     - 8.786, 3.561
     - 8.229, 3.041
   * - Static IR drop, worst rail
     - 0.104% (1.25 mV)
     - 0.044% (0.53 mV)
     - 0.042% (0.50 mV)
   * - Coverage of lines and branches
     - 99.75%, 99.24%
     - 99.76%, 99.27%
     - 99.77%, 99.28%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 16 of 20
   * - Bench, twelve runs together
     - 44 s
     - 26 s
     - 23 s

The mutant survivors are those of the earlier releases: a die's ``kind`` not reset and the
``S_UNINIT`` term of a die's start at every level, and on ``nce_q1p`` also release 1.7's four
others (lines 17 of ``nce_sync.v``, 1052 of ``nce_seq.v``, 628 of ``nce_die_ctx.v`` and 178 of
``nce_phy_if.v``). No draw fell in the new logic of ``nce_phy_if.v``, whose lines the
``core_reset`` run covers; its uncovered lines are the two of the earlier releases there. The
single-port derivative's pick loop reads +1.330 ns on sign-off's wires (``make q1p-paths``).

sky130 references
=================

The references of the three levels ran with ``--only`` lock, design, bench, coverage, mutants,
size, gatesim, goals, faults, frozen, rebuilt and levels. Every check passed but ``gatesim``,
which is open by the ``tool:`` row of ``signoff/pending``: it asks for a final netlist, which a
synthesis-only build never has, while every bench run passes on the synthesized netlist.

.. code-block:: text

   OPEN  gatesim      12 of 13 items passed, 382 s
           error final/build: the configuration has no files.odb (the routed database; files.def
           serves too) [open: tool: the reference of each release is synthesized only, ...]
   SIGNOFF PARTIAL nce_sky130_q1p (not signed off): 6 passed; open: gatesim; ...

This was the row's try with sign-off 1.6d on these levels, and the answer is the one of runs 20,
26 and 30.

What was not checked
====================

* The frozen levels were not signed off again here; their RTL and flows did not change.
* The kit's extra DRC rules ran separately (run 58), and the clean checkout is run 57.
