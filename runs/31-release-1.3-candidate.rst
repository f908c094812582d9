================================================================================
31: Clean-checkout sign-off of releases 1.0 to 1.2 and the 32-die derivative
================================================================================

Run 31 is ``make signoff`` from a fresh clone of commit bdbfe12, with an empty build folder, 8
layout threads and ``SIGNOFF_CORES=8``, with sign-off 1.6d. It rebuilt release 1.0 to GDS, the ECO
on that database, the 130 MHz grade and then the 32-die derivative from their own syntheses, wrote
the hand-off views of all four releases, ran the project's own checks with their failing cases,
and signed off every level. It took 94 minutes (5,622 s), with the kit's extra DRC rules running
on one core beside it (run 33) and CI beside its first half.

.. code-block:: text

   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL nce_sky130 (not signed off): 6 passed; open: gatesim; ...
   SIGNOFF PARTIAL nce_sky130_eco1 (not signed off): 6 passed; open: gatesim; ...
   SIGNOFF PASS nce_130mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_d32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL nce_sky130_d32 (not signed off): 6 passed; open: gatesim; ...

The final DEFs of releases 1.0, 1.1 and 1.2 are equal byte for byte to run 26's, so the shared
clock tree, global route, grid, placement and extraction scripts, with their settings left empty,
leave those layouts as they were. The derivative's final DEF is equal byte for byte to run 29's,
from whose GDS run 33 was made, and its figures are run 30's to the last digit, so the ``record``
check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nce``
     - ``nce_eco1``
     - ``nce_130mhz``
     - ``nce_d32``
   * - Setup, hold (ns)
     - +1.039, +0.082
     - +0.931, +0.082
     - +0.535, +0.057
     - +0.339, +0.088
   * - Power (mW), IR drop
     - 13.80, 0.043%
     - 13.81, 0.043%
     - 13.86, 0.051%
     - 16.55, 0.109%
   * - Synthesized cells
     - 32,344
     - 31,804
     - 31,040
     - 54,296
   * - Mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
     - 96.7%, 90%
     - 96.7%, 95%
   * - Coverage, lines and branches
     - 99.75%, 99.22%
     - 99.75%, 99.22%
     - 99.75%, 99.22%
     - 99.75%, 99.23%
   * - Bench time, twelve runs
     - 15.1 s
     - 18.1 s
     - 15.7 s
     - 35.4 s

The derivative's sky130 reference synthesized to 41,303 cells with none unmapped. Its bench, with
coverage (99.75% and 99.23%) and mutants (96.7% and 95%, its own draw), passed in 38.7 s, and its
early run on the netlist passed the sdc, constrained and exceptions checks. Every level's only
open item is the ``tool:`` row of ``gatesim``, whose pattern covers the new reference.

The derivative's own checks: scan shift through its 10 chains (longest 1,044), the four-state
reset check with 16 chip enables on its RTL and synthesized netlist (25,849 samples of 11 outputs
each), the floorplan and scan targets with 53.2% starting utilization, the races run (its PHY
reset landing 8.69 cycles after the 06h's write), the bench at 32, 16 and 8 dies (39 of 39), and
equivalence of its placed and final netlists with its RTL (proved). Every failing case failed as
it must: two chains crossed, ``cpl_valid``'s reset taken out, a turned queue macro and PHY pins on
the south edge, the races resets moved off their aim, and the hand-off view, unmapped cell and
SDC cases on the derivative's views, besides those of releases 1.0 to 1.2.

Not checked in this run: the kit's extra DRC rules (left out above 10,000 cells; run 33 ran them on
the derivative's GDS) and density (neither deck checks it).
