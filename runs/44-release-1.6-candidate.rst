==============================================================
44: Clean-checkout make signoff of the low-power base revision
==============================================================

Run 44 is ``make signoff THREADS=8 SIGNOFF_LANES=3 SIGNOFF_RUN_CORES=5`` from a fresh clone of
e381a67, with an empty build folder. It took 1 hour 48 minutes: 44 minutes to build every layout,
hand-off and own check of releases 1.0 to 1.6 one after another, then the sign-off runs of the
levels three at a time, and the cost, hand-off and power tables that read them. Run 40 took 152
minutes for releases 1.0 to 1.5 alone, one run after another.

.. code-block:: text

   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_130mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_d32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL nce_sky130_lp (not signed off): 6 passed; open: gatesim; ...

The five sky130 references are open by the ``tool:`` row alone, as before. Every own check and
failing case behaved as it must, among them release 1.6's spare check, spare map, port trace on
the final netlist, bench at 8 and 32 dies, power tables with the longer-run case, hand-off SPEF
(equal to sign-off's on all 39,002 nets at three corners) and LEF pins (0 differences).

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF, run 40 or 43
     - Final DEF, run 44
   * - 1.0 to 1.5
     - a07411d1, 9d6f7249, b85c2a50, d6f0be39, 08827bd2, 0cfc0e38
     - the same, byte for byte
   * - 1.6
     - f491fbd6 (run 43)
     - f491fbd6

Release 1.6's figures equal run 43's: 8.65 mW, setup +0.229 ns, hold +0.083 ns, and ``record``
passed on them. The GDS files differ from the working build's only in their header, where the
time of writing stands. The surviving-mutant check (``make lp-mutant-survivors``) is not part of
``make signoff`` and did not run, since its proofs end undecided.
