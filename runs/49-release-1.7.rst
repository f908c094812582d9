=============================================================
49: Release run of the single-port queue derivative (nce_q1p)
=============================================================

``signoff run signoff/nce_q1p.toml --release -j 10`` ran on run 48's build, from the clean
checkout, after that build had taken commit 233ccb9. The final DEF (3de636d5...) is the one that
run 48 rebuilt. It passed every check, ``record`` included, against the figures that run 47
recorded:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: power_mw=7.9737 setup_slack_ns=0.98328 hold_slack_ns=0.094049
   SIGNOFF PASS nce_q1p: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 8.5 minutes, beside release 1.7's hand-off steps of run 48. Its figures are run 47's
layout D: 7.97 mW on a workload run of 1,409,328.7 ns, setup +0.983 ns, hold +0.094 ns, IR drop
0.033%, and the six surviving mutants that the testbench document lists.
