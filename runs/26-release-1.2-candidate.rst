========================================================================
26: Clean-checkout sign-off of releases 1.0, 1.1 and the 130 MHz grade
========================================================================

Run 26 is ``make signoff`` from a fresh clone of commit e76d4e1, with an empty build folder, 8
layout threads and ``SIGNOFF_CORES=8``, with sign-off 1.6d. It rebuilt release 1.0 to GDS, the
ECO on that database, and then the 130 MHz grade from its own synthesis, wrote the hand-off views
of all three releases, ran the project's own checks with their failing cases, and signed off
every level. It took 75 minutes, with the kit's extra DRC rules running on one core beside it
(run 25).

.. code-block:: text

   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL nce_sky130 (not signed off): 6 passed; open: gatesim; ...
   SIGNOFF PARTIAL nce_sky130_eco1 (not signed off): 6 passed; open: gatesim; ...
   SIGNOFF PASS nce_130mhz: 31 passed; not applicable: rebuilt, levels, faults

The final DEFs of release 1.0 and release 1.1 are equal byte for byte to those of run 20, and
every figure of both releases came out as in run 20. The grade's final DEF is equal byte for byte
to run 24's, from whose GDS run 25 was made, and its figures are run 24's to the last digit, so
the ``record`` check, which compares them with ``runs/signoff.csv``, passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nce``
     - ``nce_eco1``
     - ``nce_130mhz``
   * - Setup, hold (ns)
     - +1.039, +0.082
     - +0.931, +0.082
     - +0.535, +0.057
   * - Power (mW), IR drop
     - 13.80, 0.043%
     - 13.81, 0.043%
     - 13.86, 0.051%
   * - Synthesized cells
     - 32,344
     - 31,804
     - 31,040
   * - Mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
     - 96.7%, 90%
   * - Coverage, lines and branches
     - 99.75%, 99.22%
     - 99.75%, 99.22%
     - 99.75%, 99.22%
   * - Bench time, twelve runs
     - 26.3 s
     - 22.4 s
     - 27.8 s

The sky130 levels read 33.5 s and 25.5 s, and their ``tool:`` row stands as in run 20.

The grade's own checks, each at 7.692 ns with that period in its log: scan shift through its 10
chains, the four-state reset check on the patched RTL and on the grade's netlist (25,524 samples
of 11 outputs each), the floorplan and scan targets with 52.9% starting utilization, the bench at
8 and 32 dies (24 of 24), the races run (its PHY reset landing 7.28 cycles after the 06h's
write), the timer run (50.700 us, and 45.140 us with the reset values), the urgent slot run,
equivalence of the grade's final netlist with the patched RTL (proved), and the LEF against
release 1.1's (0 differences in 408 pins and 492 shapes). Every failing case failed as it must:
the period case, the races guard, the timer rule on the reset values, the urgent slot mutant, the
moved and renamed LEF pins, and the hand-off view and SDC cases on the grade's views, besides
those of releases 1.0 and 1.1.

``make 130mhz-gap`` and ``make 130mhz-paths`` on this build gave run 24's figures: a largest gap of
0.424 ns and a smallest of -0.090 ns, and the read paths of the six SRAMs as run 24 lists them.

Not checked in this run: the kit's extra DRC rules (left out above 10,000 cells; run 25 ran them on
the grade's GDS) and density (neither deck checks it).
