=========================================================
21: Release runs of both releases with sign-off 1.6d
=========================================================

Run 21 is ``signoff run signoff/nce_eco1.toml --release -j 6`` and then ``signoff run
signoff/nce.toml --release -j 8``, each with its own output folder, on the build of run 20. The
first started once that build held the ECO's final database, GDS, patched sources and synthesis,
and ran beside the rest of run 20 (20 minutes); the second ran alone after run 20 ended (14
minutes).

.. code-block:: text

   signoff run signoff/nce_eco1.toml --release -j 6
   PASS  frozen       6 of 6 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS nce_eco1: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/nce.toml --release -j 8
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars hold with nothing open for both levels under sign-off 1.6d, as they did in runs
14 and 18, and the record check finds each main figure within 2% of the rows in
``runs/signoff.csv``. The kit's extra DRC rules are left out above 10,000 cells, as before; runs
15 and 19 ran them on the same layouts.
