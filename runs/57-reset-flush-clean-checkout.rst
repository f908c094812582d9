=======================================================================
57: Clean-checkout ``make signoff`` of releases 1.3.2, 1.6.2 and 1.7.2
=======================================================================

Run 57 is ``make signoff`` from a fresh clone of c3c68c4, with a new, empty build folder. It took
2 hours 34 minutes and ended with exit 0, beside CI and the extra DRC runs of run 58 for its first
half hour and more.

.. code-block:: text

   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_130mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_d32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_q1p: 30 passed; not applicable: frozen, rebuilt, levels, faults
   def repair: 1 nets of build/lp/final.def written again, every net reads back whole
   bugfix-bench: every run passes on the fixed trees of d32 lp q1p
   bugfix-bench-case: every run fails on every tree without its fix, as it must

Every final DEF came out byte-equal to the working build's: releases 1.0 to 1.5 as in runs 44, 48
and 53 (a07411d1, 9d6f7249, b85c2a50, 08827bd2, 0cfc0e38), and releases 1.3.2, 1.6.2 and 1.7.2 as
in runs 55 and 56 (c825ca92, 571354df, 676061eb). The record check compared each level's figures
with ``runs/signoff.csv`` and passed. Every own check and failing case passed, the hand-off views
were written, and the sky130 references are open by the ``tool:`` row alone, as before.

CI passed on 8ea9558, which changes only documents after c3c68c4: 64 of 64 steps in 921 s from a
fresh clone with an empty HOME.

What was not checked
====================

* The commits after 8ea9558 change documents and run records only, with no CI or clean run.
