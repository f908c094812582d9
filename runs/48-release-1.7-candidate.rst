===========================================================
48: Clean-checkout sign-off of every level with release 1.7
===========================================================

Run 48 cloned commit 55651ed into an empty folder, with an empty build folder, and ran ``make
signoff``. It rebuilt every layout in release order, ran every own check with its failing case,
and then ran the sign-off of the eight IHP levels and the checks of the sky130 references, three
levels at a time.

Every layout came out byte for byte as before:

.. list-table::
   :header-rows: 1

   * - Release
     - Level
     - Final DEF (sha256)
     - Same as
   * - 1.0
     - ``nce``
     - a07411d1...
     - run 44
   * - 1.1
     - ``nce_eco1``
     - 9d6f7249...
     - run 44
   * - 1.2
     - ``nce_130mhz``
     - b85c2a50...
     - run 44
   * - 1.3
     - ``nce_d32``
     - d6f0be39...
     - run 44
   * - 1.4
     - ``nce_spares``
     - 08827bd2...
     - run 44
   * - 1.5
     - ``nce_eco2``
     - 0cfc0e38...
     - run 44
   * - 1.6
     - ``nce_lp``
     - f491fbd6...
     - run 44
   * - 1.7
     - ``nce_q1p``
     - 3de636d5...
     - run 47, layout D

Every IHP level gave SIGNOFF PASS, and every sky130 level was open only by the ``tool:`` row of
``signoff/pending``:

.. code-block:: text

   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_130mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_d32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_q1p: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL nce_sky130_q1p (not signed off): 6 passed; open: gatesim; ...

``nce_q1p``'s figures equal run 47's, so its ``record`` check passed: 7.97 mW, setup +0.983 ns,
hold +0.094 ns, 2,528,265 um2.

The run then failed. ``make signoff`` stopped after 8,356 s (2 hours 19 minutes) with exit 2, in
the steps that follow release 1.7's sign-off:

.. code-block:: text

   Error: handoff_spef.tcl, 49 error renaming "build/handoff-q1p/nce_top_slow_1p08V_125C.spef.new"
   to "build/handoff-q1p/nce_top_slow_1p08V_125C.spef": no such file or directory
   make[2]: *** [q1p/handoff.mk:77: q1p-spef-case] Error 2
   Error: handoff_model.tcl, 20 STA-1640
   make[2]: *** [q1p/handoff.mk:53: handoff-q1p] Error 2
   make[1]: *** [Makefile:235: signoff-run-q1p] Error 2

Those steps ran side by side under the sign-off lanes' job slots. The SPEF case writes the outer
corners into the hand-off folder with the released factors and puts them back, and it did so
while the hand-off itself wrote and read the same files. Release 1.6's steps have the same form
and finished in this run. Commit 233ccb9 runs both releases' steps one at a time and changes
nothing else.

The same build then took commit 233ccb9 and ran release 1.7's steps alone, one at a time, as
``make signoff`` now does (``make -j 1 handoff-q1p handoff-q1p-cases q1p-lef-pins q1p-lef-pins-case
q1p-spef-compare q1p-spef-case q1p-power-table q1p-power-table-case q1p-power-compare q1p-paths
q1p-gap``):

.. code-block:: text

   hand-off: release 1.7's views also as build/handoff-q1p/nce_q1p*, the same files
   handoff-check-case: the views without sky130/gatesim.rpt failed, as they must
   spef-compare: PASS, 39625 nets within 0.100%      (each of the three corners)
   eco2-spef-case: the released factors and the three bad copies failed, as they must
   q1p-lef-pins-case: the LEF with swapped pins and a pin on another layer failed, as it must
   q1p-power-compare: build/q1p-checks/power/compare.rst
   exit 0 after 273 s

No run covers commit 233ccb9 from a clean checkout end to end. Its only change is to the two
make lines above, and every layout, check and sign-off that it runs is run 48's.

The sky130 ``gatesim`` row was tried again on ``nce_sky130_q1p`` before the run: 12 of 13 items
passed, and the one open item is the final netlist that a synthesized-only reference does not
have, as the row says.
