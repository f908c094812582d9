=====================================================
17: Clean-checkout sign-off of releases 1.0 and 1.1
=====================================================

Run 17 is ``make signoff`` from a fresh clone of commit 52b5529, with an empty build folder, 8
layout threads and ``SIGNOFF_CORES=8``. It rebuilt release 1.0 to GDS, then the ECO on that
database, wrote the hand-off views of both releases, ran the project's own checks with their
failing cases, and signed off all four levels. It took 92 minutes, with the release run (run 18)
and the extra-rule DRC (run 19) running beside it for most of that time.

.. code-block:: text

   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL nce_sky130 (not signed off): 6 passed; open: gatesim; ...
   SIGNOFF PARTIAL nce_sky130_eco1 (not signed off): 6 passed; open: gatesim; ...
   OPEN  gatesim      12 of 13 items passed
           error final/build: the configuration has no files.odb ... [open: tool: ...]

Release 1.0's layout came out as in run 13: its final DEF is byte for byte the one from which the
ECO of run 16 started, and its figures are run 13's. The ECO's final DEF is byte for byte the one
of run 16, on which the extra-rule DRC ran (run 19). Both sky130 references are open only by their
``tool:`` row.

.. list-table::
   :header-rows: 1

   * - Own check
     - Release 1.0
     - Release 1.1
   * - Floorplan and scan targets
     - passed; failing case failed as it must
     - passed on the final layout, 10 chains, 6,102 flops, longest 674
   * - Scan shift through every chain
     - passed; failing case failed as it must
     - passed on the final netlist, 10 chains
   * - No unknown control output after reset
     - passed on RTL and netlist; failing case failed as it must
     - passed on the patched RTL and its netlist, 25,849 samples of 11 outputs each
   * - Equivalence of the final netlist with the RTL
     - 
     - proved (equivalence check, scan held off)
   * - Bench at 8 and 32 dies
     - 24 of 24; failing case failed as it must
     - 24 of 24
   * - Hand-off views, stand-alone SDCs, sky130 reports
     - 0 faults (``make handoff-1.0``)
     - 0 faults (``make handoff``); the four failing cases failed as they must
   * - Plan's polarity check, races run's landing check
     - 
     - both failing cases failed as they must

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, slow corner
     - +1.039 ns (sequencer row address)
     - +0.931 ns (die map write enable)
   * - Pick loop, urgent read flags, die map D pins (``make eco1-paths``, run 16's wires)
     - +1.362, +1.718, +3.051 ns
     - +1.338, +1.634, +0.930 ns
   * - Hold slack, fast corner
     - +0.082 ns
     - +0.082 ns
   * - Placed cells without fill
     - 39,274
     - 39,573
   * - ECO: cells added, moved, removed, resized; nets rerouted
     - 
     - 299, 0, 0, 0; 791
   * - Power in the workload, typical corner
     - 13.8 mW
     - 13.8 mW
   * - IR drop, worst rail
     - 0.043%
     - 0.043% (0.52 mV)
   * - Mutants, all modules and control logic
     - 96.7% and 95%; sky130 96.7% and 90%
     - 96.7% and 95%; sky130 96.7% and 90%
   * - Coverage, lines and branches
     - 99.75% and 99.22%
     - 99.75% and 99.22%

The sky130 levels' bench printed "the runs took 40 s in all" (release 1.0) and "the runs took 44 s
in all" (release 1.1), over sign-off's 40 s, on a machine that also ran the release run and the
DRC. The check passed at both levels, and the README lists the bench time as open.

Not checked in this run: the kit's extra DRC rules (left out above 10,000 cells, run on their own
in run 19) and density (neither deck checks it).
