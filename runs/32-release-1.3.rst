=============================================
32: Release run of the 32-die derivative
=============================================

Run 32 is ``signoff run signoff/nce_d32.toml --release -j 8``, with its own output folder, on the
build of run 31, started once run 31 had ended. It took 18 minutes (1,066 s), with the kit's extra
DRC rules running on one core beside it (run 33).

.. code-block:: text

   signoff run signoff/nce_d32.toml --release -j 8
   PASS  slack        42 of 42 items passed, 230 s
   PASS  gatesim      24 of 24 items passed, 757 s
   PASS  lvs          10 of 10 items passed, 781 s
   PASS  drc          3 of 3 items passed, 934 s
   PASS  mutants      2 of 2 items passed, 1055 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nce_d32: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars hold with nothing open, and the record check finds each main figure within 2%
of the derivative's rows in ``runs/signoff.csv``. As for releases 1.0 to 1.2, the release leaves
the kit's extra DRC rules out above 10,000 cells:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells

Run 33 ran them on the derivative's GDS.
