==========================================
13: Clean-checkout sign-off of release 1.0
==========================================

Run 13 is ``make signoff`` from a fresh clone of commit 189f340, with an empty build folder, 8
layout threads and ``SIGNOFF_CORES=8``. It took 44 minutes. The commit adds the ``races`` run to
the reference's bench list, which run 12 lacked, and moves the hand-off scripts onto one text
reader. The layout, the worst paths of ``make paths`` and both pictures came out the same as in
runs 11 and 12.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   figures: ... setup_slack_ns=1.0392 hold_slack_ns=0.082312 ... power_mw=13.8 ...
   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults

   OPEN  gatesim      12 of 13 items passed, 273 s
           error final/build: the configuration has no files.odb ... [open: tool: ...]
   SIGNOFF PARTIAL nce_sky130 (not signed off): 6 passed; open: gatesim; not applicable: ...
   SIGNOFF PARTIAL nce_sky130 (not signed off): 4 passed; not applicable: placement; ...

The reference now runs all 12 bench runs on its synthesized netlist, from three random starts
and from all ones, and is open only by its ``tool:`` row.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
     - Failing case
   * - Floorplan and scan targets
     - passed; 10 chains, 6,102 flops, longest 674
     - failed as it must
   * - Unconstrained endpoint reader
     - read the placement report's listing (none); the final report, run on the same build
       afterwards, read its three inputs that reach no cell
     - failed as it must
   * - Scan shift through every chain
     - passed, 10 chains
     - failed as it must
   * - No unknown control output after reset
     - passed on RTL and final netlist, 25,849 samples of 11 outputs each
     - failed as it must
   * - Bench at 8 and 32 dies
     - 24 of 24 runs pass
     - failed as it must
   * - Hand-off views, stand-alone SDCs, sky130 reports
     - 0 faults; each SDC read on the hand-off views alone with 407 of 407 port times equal to
       the flow's
     - each of the four cases failed as it must

The table row, the worst paths and the latencies are those of run 11. The block's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
   * - Setup slack, slow corner, and the pick loop's
     - +1.039 ns, +1.362 ns
   * - Hold slack, fast corner
     - +0.082 ns
   * - Placed cells without fill, utilization
     - 39,274, 55.9%
   * - Die area
     - 2,699,160 um2 (goal at most 2,699,200)
   * - Power in the workload, typical corner
     - 13.8 mW
   * - IR drop, worst rail, fed at TopMetal2 stripes every 160 um
     - 0.043% (0.52 mV), goal at most 0.5%
   * - Mutants, all modules and control logic
     - 96.7% and 95%
   * - Coverage, lines and branches
     - 99.7% and 99.2%

Not checked in this run: the kit's extra DRC rules (left out above 10,000 cells, as at a
release), and the reference's final netlist, which does not exist.
