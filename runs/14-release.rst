===================
14: Release 1.0 run
===================

``signoff run signoff/nce.toml --release`` ran on the build of run 13 (commit 189f340), with its
own output folder, 6 jobs, in 30 minutes. A release allows no open item at the level and leaves
out the kit's extra DRC rules above 10,000 cells.

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 215 points of power.sources; ...
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of run 13. The project's own row in ``signoff/pending`` about the locked
cell count is not a sign-off key, so the release reads past it. The sky130 reference has no
release run, because its one open item is a ``tool:`` row.

Left out by the release: the kit's extra DRC rules, which passed in a run of their own on the
same layout (run 15), the density rules, and the inside of the kit's SRAMs, which both decks take
as black boxes.
