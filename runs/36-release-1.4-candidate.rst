========================================================================
36: Clean-checkout sign-off of releases 1.0 to 1.3 and the spare cells
========================================================================

Run 36 is ``make signoff`` from a fresh clone of commit cffee97, with an empty build folder, 8
layout threads and ``SIGNOFF_CORES=8``, with sign-off 1.6d. It rebuilt release 1.0 to GDS, the ECO
on that database, the 130 MHz grade, the 32-die derivative and then the spare cells on the ECO's
database, wrote the hand-off views of all five releases, ran the project's own checks with their
failing cases, signed off every level, and then ran the spares' timing cost and SPEF comparison
on sign-off's wires. It took 114 minutes (04:32 to 06:26), with the kit's extra DRC rules running
on one core beside its first half (run 38).

.. code-block:: text

   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL nce_sky130 (not signed off): 6 passed; open: gatesim; ...
   SIGNOFF PARTIAL nce_sky130_eco1 (not signed off): 6 passed; open: gatesim; ...
   SIGNOFF PASS nce_130mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_d32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL nce_sky130_d32 (not signed off): 6 passed; open: gatesim; ...
   SIGNOFF PASS nce_spares: 31 passed; not applicable: rebuilt, levels, faults
   COST PASS every item matched in 5 scenes, report in build/spares/reports/cost.rpt
   spef-compare: PASS, 40480 nets within 0.100%   (at each of the three corners)

The final DEFs of releases 1.0 to 1.3 are equal byte for byte to run 31's (a07411d1...,
9d6f7249..., b85c2a50..., d6f0be39...). The spares' final DEF (08827bd2...) is equal byte for byte
to the one that run 35 signed off and run 38 checked with the extra DRC rules, and its figures
are run 35's to the last digit, so the ``record`` check passed. The three sky130 levels are open
only by the ``tool:`` row of ``gatesim``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nce``
     - ``nce_eco1``
     - ``nce_130mhz``
     - ``nce_d32``
     - ``nce_spares``
   * - Setup, hold (ns)
     - +1.039, +0.082
     - +0.931, +0.082
     - +0.535, +0.057
     - +0.339, +0.088
     - +0.917, +0.085
   * - Power (mW), IR drop
     - 13.80, 0.043%
     - 13.81, 0.043%
     - 13.86, 0.051%
     - 16.55, 0.109%
     - 14.02, 0.044%
   * - Mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
     - 96.7%, 90%
     - 96.7%, 95%
     - 96.7%, 95%
   * - Coverage, lines and branches
     - 99.75%, 99.22%
     - 99.75%, 99.22%
     - 99.75%, 99.22%
     - 99.75%, 99.23%
     - 99.75%, 99.22%
   * - Bench time, twelve runs
     - 20.1 s
     - 15.9 s
     - 17.7 s
     - 35.2 s
     - 20.1 s

The spares' own checks passed with their failing cases: scan shift through the 10 chains, the
four-state reset check on the final netlist, equivalence of the final netlist with the patched
RTL, the floorplan and scan check with the 270 spare flops of the map left out, the coverage
check (147.4 and 149.8 um; 253.1 um without cluster 3, as it must fail), and the spare map and
its committed copy. The hand-off of release 1.4 was written and its SPEFs compared with sign-off's
extraction, and the comparison failed on the released factors, as it must.

The spares' hold session, plan and stages took under two minutes of the run. Not checked here:
the kit's extra DRC rules (run 38), and each tie net's branch topology.
