======================================================
30: The 32-die derivative, full sign-off with --record
======================================================

Run 30 is ``signoff run signoff/nce_d32.toml -j 8 --record`` on run 29's layout (commit b561a91,
with the bench patch of commit aa442ec). It gave SIGNOFF PASS: 29 checks passed, and frozen,
rebuilt, levels, faults and record were not applicable (the last wrote its 16 figures to
``runs/signoff.csv``). It took 19 minutes, beside other runs.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 340 s
   PASS  slack        42 of 42 items passed, 308 s
   PASS  drc          3 of 3 items passed, 792 s
   PASS  lvs          10 of 10 items passed, 764 s
   PASS  gatesim      24 of 24 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 1108 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_page_cycles=1080 bench_bus_page_cycles=4320 bench_suspend_cycles=4
   synth_cells=54296 die_area_um2=3.6098e+06 power_mw=16.546 setup_slack_ns=0.33936
   hold_slack_ns=0.087677
   SIGNOFF PASS nce_d32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
   * - Setup, slow corner (ns)
     - +0.339, ``u_seq.writing`` to ``u_seq.row_first[4]``
   * - Hold, fast corner (ns)
     - +0.088
   * - IR drop, worst rail
     - 0.109% (1.31 mV)
   * - Power, workload (mW)
     - 16.55
   * - Die area (um2)
     - 3,609,821 (3,789.60 x 952.56 um), goal 3,800,000
   * - Placed cells without fill
     - 66,305, ceiling 142,000
   * - Clock latency, slow corner (ns)
     - 1.898 mean at the ``core_clk`` registers, skew 0.165
   * - Bench time, twelve runs
     - 39.5 s

While the run was under way the bench patch in the working tree was changed and the derivative's
source tree rebuilt from it, with stronger cases for three mutants. The bench, coverage and gate
simulation checks had run on the committed bench by then, but the mutant check built the new
one: 28 of 30 caught overall (one more proved equivalent) and 19 of 20 in control logic, with
survivors 17, 30 and 101. Its figures therefore stand for the newer bench, and the clean checkout
of the release repeats every check on one tree.

The sky130 reference's ``tool:`` row was tried again with sign-off 1.6d in this work
(``signoff run signoff/nce_sky130_eco1.toml --only gatesim``). The check's answer is the same: it
asks for ``files.odb``, which a synthesis-only reference never has, and 12 of its 13 items pass on
the synthesized netlist.
