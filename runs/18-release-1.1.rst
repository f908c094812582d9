=======================
18: Release run of 1.1
=======================

Run 18 is ``signoff run signoff/nce_eco1.toml --release -j 6`` on the build of run 17, started
once that build held the ECO's final database, GDS, patched sources and synthesis, and run beside
the rest of run 17. It took 34 minutes.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       18 of 18 items passed
   figures: ... setup_slack_ns=0.9307 hold_slack_ns=0.082312 ... power_mw=13.806 ...
   SIGNOFF PASS nce_eco1: 31 passed; not applicable: rebuilt, levels, faults

The release bars hold with nothing open for ``nce_eco1``. The record check compares the run's
main figures with the rows of ``runs/signoff.csv`` that run 16 wrote, and all 18 lie within 2%.
As at release 1.0, the kit's extra DRC rules are left out above 10,000 cells, and were run on
their own (run 19).
