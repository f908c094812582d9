=======================================================
45: Release run of the low-power base revision (nce_lp)
=======================================================

``signoff run signoff/nce_lp.toml --release -j 8`` ran on the working build of run 43's candidate,
whose final DEF (f491fbd6...) run 44 rebuilt byte for byte from a clean checkout. It passed every
check, ``record`` included, against the figures that run 43 recorded:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: power_mw=8.6485 setup_slack_ns=0.22927 hold_slack_ns=0.083301
   SIGNOFF PASS nce_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 15.5 minutes, beside the first half of run 44 and the extra DRC run (run 46). Its figures
are run 43's: 8.65 mW on a workload run of 1,409,328.7 ns, setup +0.229 ns, hold +0.083 ns, IR
drop 0.031%, and the three surviving mutants of run 43.
