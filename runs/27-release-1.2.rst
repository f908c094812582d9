=====================================
27: Release run of the 130 MHz grade
=====================================

Run 27 is ``signoff run signoff/nce_130mhz.toml --release -j 8``, with its own output folder, on
the build of run 26, started once run 26 had ended. It took 14 minutes, with the kit's extra DRC
rules running on one core beside it (run 25).

.. code-block:: text

   signoff run signoff/nce_130mhz.toml --release -j 8
   PASS  frozen       4 of 4 items passed, 176 s
   PASS  slack        42 of 42 items passed, 345 s
   PASS  drc          3 of 3 items passed, 644 s
   PASS  lvs          11 of 11 items passed, 668 s
   PASS  mutants      2 of 2 items passed, 838 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nce_130mhz: 31 passed; not applicable: rebuilt, levels, faults

The release bars hold with nothing open, and the record check finds each main figure within 2%
of the grade's rows in ``runs/signoff.csv``. As for releases 1.0 and 1.1, the release leaves the
kit's extra DRC rules out above 10,000 cells:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells

Run 25 ran them on the grade's GDS.
