=====================================================================
40: Clean-checkout sign-off of releases 1.0 to 1.4 and the metal fix
=====================================================================

Run 40 is ``make signoff`` from a fresh clone of commit f0e96cb, with an empty build folder, 8
layout threads and ``SIGNOFF_CORES=8``, with sign-off 1.6d. It rebuilt release 1.0 to GDS, the
ECO on that database, the 130 MHz grade, the 32-die derivative, the spare cells on the ECO's
database and the metal fix on the spares' database, wrote the hand-off views of all six releases,
ran the project's own checks with their failing cases, signed off every level, and then ran the
timing cost and SPEF comparisons of releases 1.4 and 1.5 on sign-off's wires. It took 152
minutes (19:14 to 21:46), beside the extra DRC run (run 42), the release run (run 41) and a CI
run from a fresh clone.

.. code-block:: text

   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL nce_sky130 (not signed off): 6 passed; open: gatesim; ...
   SIGNOFF PARTIAL nce_sky130_eco1 (not signed off): 6 passed; open: gatesim; ...
   SIGNOFF PASS nce_130mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_d32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL nce_sky130_d32 (not signed off): 6 passed; open: gatesim; ...
   SIGNOFF PASS nce_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL nce_sky130_eco2 (not signed off): 6 passed; open: gatesim; ...
   COST PASS every item matched in 5 scenes, report in build/spares/reports/cost.rpt
   COST PASS every item matched in 5 scenes, and the fix's 4 endpoints timed, report in
   build/eco2/reports/cost.rpt
   spef-compare: PASS, 40498 nets within 0.100%   (release 1.5, at each of the three corners)

The final DEFs of releases 1.0 to 1.4 are equal byte for byte to run 36's (a07411d1...,
9d6f7249..., b85c2a50..., d6f0be39..., 08827bd2...), and release 1.5's (0cfc0e38...) to the one
that run 39 signed off and recorded and runs 41 and 42 checked. Its figures are run 39's, so the
``record`` check passed: setup +0.902 ns, hold +0.085 ns, power 14.02 mW, IR drop 0.044%, 44
nets rerouted and no cell added, moved, removed or resized, mutants 96.7% and 95%, coverage
99.75% and 99.23%, bench 16.9 s. The four sky130 levels are open only by the ``tool:`` row of
``gatesim``.

Release 1.5's own checks passed with their failing cases: scan shift, the four-state reset check
with both fix flops known, the floorplan and scan check naming the two fix flops, the spare map
with 18 spares marked and 2,952 left, the plan's proof and its wrong fix, the bench's sticky run
against five faults, the route check against three bad splices, and the mask comparison (six
masks changed) against an added Metal5 box. The hand-off of release 1.5 was written, with its
change list and its failing cases.

Not checked here: the kit's extra DRC rules (run 42).
