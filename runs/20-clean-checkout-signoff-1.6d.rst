=================================================================
20: Clean-checkout sign-off of both releases with sign-off 1.6d
=================================================================

Run 20 is ``make signoff`` from a fresh clone of commit ba6f5c7, on a newly started machine, with
an empty build folder, 8 layout threads and ``SIGNOFF_CORES=8``. The sign-off command reported
version 1.6d; the runs before this one did not record its version. Commit ba6f5c7 differs from
release 1.1 (commit 52b5529) by run records, README text and wording in the documents only. The
run rebuilt release 1.0 to GDS, then the ECO on that database, wrote the hand-off views of both
releases, ran the project's own checks with their failing cases, and signed off all four levels.
It took 61 minutes, with the release run of ``nce_eco1`` (run 21) beside it for 20 of them.

.. code-block:: text

   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL nce_sky130 (not signed off): 6 passed; open: gatesim; ...
   SIGNOFF PARTIAL nce_sky130_eco1 (not signed off): 6 passed; open: gatesim; ...
   OPEN  gatesim      12 of 13 items passed
           error final/build: the configuration has no files.odb (the routed database;
           files.def serves too) [open: tool: ...]

The ``tool:`` row of the sky130 references was tried again with this version of the command, and
its answer is unchanged: the gatesim check still asks for a routed database, which a
synthesis-only build never has. Every bench run passes on the synthesized netlist of both
references, so the row stays in ``signoff/pending``.

Every figure of both releases came out as in run 17: setup +1.039 ns (1.0) and +0.931 ns (1.1),
hold +0.082 ns, 13.8 mW, 30,550 and 30,044 synthesized cells, mutants 96.7% and 95% (sky130 96.7%
and 90%, with the same survivors), coverage 99.75% and 99.22%. The own checks gave what run 17
gave: scan shift through the 10 chains, the four-state reset check, the floorplan and scan
targets, equivalence of the ECO's final netlist with the patched RTL (proved), the bench at 8 and
32 dies (24 of 24 for each release), the hand-off checks, and each failing case failed as it
must.

The bench times that sign-off printed for the twelve runs, and readings of ``--only bench`` taken
one level at a time on the same machine while it was otherwise idle, before this run:

.. list-table::
   :header-rows: 1

   * - Level
     - In run 20
     - Idle readings
   * - ``nce``
     - 25.0 s
     - 31.7, 27.6 s
   * - ``nce_eco1``
     - 26.7 s
     - 27.6, 27.5 s
   * - ``nce_sky130``
     - 35.2 s
     - 35.8, 37.5, 33.3, 33.8 s
   * - ``nce_sky130_eco1``
     - 33.5 s
     - 29.1, 39.0, 27.1, 28.2 s

All lie under sign-off's 40 s, and none printed the note that run 17 gave. The twelve runs start
together, so each reading depends on what else the cores are doing: the release 1.1 sky130 level
read 27 to 39 s on an idle machine. The margin is thin at the sky130 levels, and the README keeps
the bench time open.

Two own probes followed the sign-off command's corrected notes on hand-off views. The release 1.1
LEF carries antenna data on its signal pins (1,989 ``ANTENNA`` lines over 408 pins), and the
timing models, each written in a session with one corner, give the fast corner its own
clock-to-output: ``apb_pready`` rises 1.00 ns after the clock at the slow corner, 0.62 ns at the
typical and 0.41 ns at the fast one, in the first entry of each table.

Not checked in this run: the kit's extra DRC rules (left out above 10,000 cells; run 19 ran them
on the same ECO layout) and density (neither deck checks it).
