==================================================
35: Spare cells, sign-off of three candidates
==================================================

Run 35 is three whole sign-off runs of ``nce_spares``, one for each candidate layout, the last
with ``--record``. Each gave SIGNOFF PASS with 30 checks passed; the first two were also read by
the cost comparison and the review (SPR-1 to SPR-11 in the design review), which led to the next.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Change
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Nets rerouted
   * - 1 (run 34's trial D)
     - 
     - +0.919
     - +0.070
     - 13.99
     - 1,379
   * - 2
     - after the review: resets kept off nets that drive reset buffers where a net that drives
       only resets is within 150 um, clusters packed within three rows and 30 um, ties beside
       the flops, 135 clusters
     - +0.917
     - +0.062
     - 14.04
     - 1,355
   * - 3, the release candidate
     - no clock net taken that has a register below it with less than 0.12 ns of hold in
       release 1.1
     - +0.917
     - +0.085
     - 14.02
     - 1,351

Candidate 2 lost 20 ps of hold against release 1.1 because more of its spares joined clock nets
above the leaves. Candidate 3 times release 1.1 at the fast corner before the plan (``make
spares-layout`` runs that session first) and keeps the spares off clock nets with little hold
below them. Its worst hold came out 3 ps better than release 1.1's.

The release candidate's run took 9 minutes, beside the extra DRC run:

.. code-block:: text

   signoff run signoff/nce_spares.toml -j 12 --record
   PASS  slack        42 of 42 items passed, 125 s
   PASS  frozen       8 of 8 items passed, 208 s
           note: clock_tree: frozen.except allows 270 changes
           note: logic: frozen.except allows 270 changes
   PASS  clocks       22 of 22 items passed, 239 s
   PASS  constrained  19 of 19 items passed, 239 s
   PASS  ir           2 of 2 items passed, 441 s
   PASS  mutants      2 of 2 items passed, 486 s
   PASS  drc          3 of 3 items passed, 529 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: synth_cells=31804 die_area_um2=2.6992e+06 cell_area_um2=7.4152e+05
   wire_length_um=2.673e+06 power_mw=14.02 setup_slack_ns=0.91728 hold_slack_ns=0.085155
   SIGNOFF PASS nce_spares: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release candidate
   * - Cells added, moved, removed, resized (``frozen``)
     - 2,835 (2,970 spares less 135 diodes), 0, 0, 0
   * - Nets rerouted
     - 1,351: 540 tie nets, 332 joined clock and reset nets, 479 of release 1.1's nets
   * - Coverage, nearest and second-nearest cluster (``make spares-coverage``)
     - 147.4 and 149.8 um
   * - IR drop, worst rail
     - 0.044% (0.53 mV)
   * - Clock skew, worst clock pin slew at typical
     - 0.477 ns, 147 ps, both at spare flops
   * - Mutants, coverage
     - 96.7% and 95%, 99.75% and 99.22%, as release 1.1
   * - Bench time, twelve runs
     - 16.3 s

The own checks passed on the release candidate, each with its failing case: scan shift through
the 10 chains, the four-state reset check on the final netlist, equivalence of the final netlist
with the patched RTL (the spares in it, every spare of the map found with its master), the
floorplan and scan check with 270 spare flops left out, the coverage check, and the spare map
check. ``make spares-spef-compare`` found the hand-off SPEFs equal to sign-off's extraction on all
40,480 nets at each corner, and its case failed on the released factors. The hand-off LEF is byte
for byte release 1.1's.

Not checked here: the kit's extra DRC rules (run 38), and each tie net's branch topology.
