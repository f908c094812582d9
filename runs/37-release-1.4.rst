=================================================
37: Release run of the spare cells
=================================================

Run 37 is ``signoff run signoff/nce_spares.toml --release -j 12`` on run 36's build, the clean
checkout of commit cffee97, with its own output folder. It took 9 minutes, with nothing else
running.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 119 s
   PASS  frozen       8 of 8 items passed, 200 s
   PASS  lvs          11 of 11 items passed, 511 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: power_mw=14.02 setup_slack_ns=0.91728 hold_slack_ns=0.085155
   SIGNOFF PASS nce_spares: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open or pending, as a release run requires. The kit's extra DRC rules are left out
here as at every release above 10,000 cells, and run 38 ran them once on the same GDS.
