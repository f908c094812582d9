========
Releases
========

The NAND channel engine is hardened as one flat block on IHP SG13G2, and every release of it is
kept in this repository. Releases come in three kinds. A base layout is synthesized, placed and
routed from its own floorplan: releases 1.0, 1.2, 1.3, 1.6 and 1.7, releases 1.3.1, 1.6.1 and
1.7.1, which lay out the last three again with two bug fixes in the RTL, and releases 1.3.2, 1.6.2
and 1.7.2, which add a third. An ECO changes the routed database
of an earlier release and keeps its cells where they are: release 1.1 on release 1.0, and release
1.5 on release 1.4 in the metal layers alone. Release 1.4 adds spare cells to release 1.1's
routed database. Releases 1.2, 1.4 and 1.6 keep release
1.1's outline and pins, and releases 1.3 and 1.7 have outlines of their own.

Release 1.0 (levels ``nce`` and ``nce_sky130``) is the frozen design. Release 1.1 (levels
``nce_eco1`` and ``nce_sky130_eco1``) adds two changes to it as an ECO on its routed database.
Release 1.2 (level ``nce_130mhz``) is a 130 MHz grade of release 1.1, a new layout of the same
function on the same outline and pins. Release 1.3 (levels ``nce_d32`` and ``nce_sky130_d32``) is
a 32-die derivative of release 1.1 at 115 MHz, with 16 queue entries a die in two 512x32 SRAMs,
on an outline of its own. Release 1.4 (level ``nce_spares``) is release 1.1 with 135 clusters of
spare cells added to its routed database as one base-layer ECO, so that a later fix can be made
in the metal layers alone. Release 1.5 (levels ``nce_eco2`` and ``nce_sky130_eco2``) is the first
such fix: two sticky error bits in ``STATUS``, built from release 1.4's spares on Metal2 to Metal4
with every cell where release 1.4 put it.

``make signoff`` rebuilds releases 1.0 to 1.5 from a clean checkout in order: release 1.0's layout
to GDS, the ECO on it, the grade's layout, the derivative's layout, the spares on the ECO and the
metal fix on the spares. It writes the hand-off views of all six releases and runs the project's own
checks with their failing cases on each of them: scan shift, the four-state reset check, the
floorplan and scan targets, equivalence with the patched RTL, the bench at other sizes, for the
grade the timer run and the LEF comparison, for the spares the coverage and spare map checks, and
for the metal fix the spare map, the plan's proof, the bench's sticky run, the route check and the
mask comparison. It then runs the full sign-off of ``nce``, ``nce_eco1``, ``nce_130mhz``,
``nce_d32``, ``nce_spares`` and ``nce_eco2``, the timing cost and SPEF comparison of the spares and
of the metal fix on sign-off's wires, and the checks of the four sky130 references that need no
layout.

Releases 1.3.2, 1.6.2 and 1.7.2
===============================

Releases 1.3.2, 1.6.2 and 1.7.2 are new layouts of ``nce_d32``, ``nce_lp`` and ``nce_q1p`` with a
third bug fix in their RTL, after the two of releases 1.3.1, 1.6.1 and 1.7.1. Function, limits,
floorplans, clocks and flows are those of the earlier releases, and the sky130 references are
synthesized from the same fixed trees.

The fix mends one fault against the interface document, section "Reset of one domain". After
``core_rst_n`` alone the PHY still returns the words of the data-out cycles that it took before
the reset. ``nce_phy_if`` dropped them only while its flush lasted, and a word that came back
later became a word of the next codeword, so every later codeword of every read reached the
decoder shifted by one to three words, with no error to show it. With the least reset of 200 ns
this happens from a return latency of 9 ``phy_clk`` cycles on. The engine now keeps the number
of words still owed when the flush ends and drops that many, data and status alike, however late
they come. ``rtl/nce_phy_if.v`` is one of the frozen files, so the fix and the corrected comment
on the PHY's return latency are in ``bugfix/reset-flush-rtl.patch``, after
``bugfix/bugfix-rtl.patch`` in each level's RTL patches.

Every release before these has the fault. Releases 1.0, 1.1, 1.2, 1.4 and 1.5 are not rebuilt and
have all three faults, and releases 1.3.1, 1.6.1 and 1.7.1 (commit 7491065) have this one. The
interface document, section "Releases without the bug fixes", gives what firmware sees on them.

``bugfix/reset-flush-bench.patch`` (for the derivative ``bugfix/reset-flush-d32-bench.patch``)
adds the run ``reset_late_words`` and a short case at the end of ``core_reset``, which sign-off
runs (the testbench document, section "The late-word test").

The layouts are run 55. Sign-off of the low-power revision's first layout failed its parasitics
check on one spare tie net, which OpenROAD's extraction of the written DEF splits though the net
is routed whole. The delivered levels now read their final DEF back after the hold stage and
write such a net's paths again in connected order, with the same shapes (``flow/def_repair.mk``,
``flow/def_order.py``). Run 56 signed off the three levels with ``--record``. The releases are
commit c3c68c4, and ``make signoff`` from a clean checkout of it rebuilt every level with each
final DEF byte-equal and gave SIGNOFF PASS at every IHP level (run 57). The kit's extra DRC rules
found 0 errors on the three GDS files (run 58).

Every figure below is sign-off's. Setup slack fell on the derivative and the low-power revision
and rose on the single-port derivative, and hold stays at 0.058 ns or more. The single-port
derivative's power fell from 8.77 to 8.23 mW, 0.49 mW of it in the clock tree (3.53 to 3.04 mW),
so the tree's power moves with the layout as before. The low-power revision's rose by 0.22 mW.
Every figure stays inside its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.3.2
     - Release 1.6.1
     - Release 1.6.2
     - Release 1.7.1
     - Release 1.7.2
   * - Die, um2
     - 3,638,835
     - 3,609,821
     - 2,699,160
     - 2,699,160
     - 2,528,265
     - 2,528,265
   * - Cells, fill left out, um2
     - 1,097,013
     - 1,103,850
     - 731,201
     - 728,375
     - 750,583
     - 737,160
   * - Setup at the slow corner, ns
     - +0.748
     - +0.442
     - +0.359
     - +0.186
     - +0.886
     - +1.054
   * - Hold, ns
     - +0.080
     - +0.058
     - +0.099
     - +0.092
     - +0.099
     - +0.099
   * - ``power_mw``, mW
     - 16.67
     - 16.23
     - 8.56
     - 8.79
     - 8.77
     - 8.23
   * - Static IR drop, worst rail
     - 0.103%
     - 0.104%
     - 0.034%
     - 0.044%
     - 0.034%
     - 0.042%
   * - Coverage of lines and branches
     - 99.75%, 99.23%
     - 99.75%, 99.24%
     - 99.76%, 99.27%
     - 99.76%, 99.27%
     - 99.77%, 99.28%
     - 99.77%, 99.28%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

The worst setup paths are a die's state into the urgent-read flags on the derivative, the
``phy_up`` synchronizer's output into a die context's clock gate on the low-power revision, and a
die map bit into a die context's clock gate on the single-port derivative.

What changed in the layouts:

* Release 1.3.2: the outline is release 1.3's again, 250 rows, since the new synthesis is a little
  smaller than release 1.3.1's. The feed points follow it.
* Releases 1.6.2 and 1.7.2 keep their outlines.
* All three read their final DEF back after the hold stage. In release 1.6.2 one net was written
  again (``spare_107_zero0``); the other two DEFs are the flow's as written.

No ECO or metal-change script became unused: every level is a new run of its own flow.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make bugfix-bench``, ``make bugfix-bench-case``
     - The bug tests of both fixes at each level's own size on the fixed trees, and each fix's
       runs on the same trees without that fix's RTL patch, where every run must end in BENCH FAIL

Open items
----------

* Releases 1.0, 1.1, 1.2, 1.4 and 1.5 keep all three faults, releases 1.3.1, 1.6.1 and 1.7.1 the
  third, and so do the commits of releases 1.3, 1.6 and 1.7.
* ``reset_late_words`` runs on the RTL only. The status byte of a poll taken before the reset has
  no test, since the released RTL shows no fault of it at the ports, and its part of the fix was
  read in the RTL only.
* The late-word case at 9 cycles has a small margin: two words are owed when the reset ends.
* Why OpenROAD's extraction of a read DEF does not join some orders of a net's paths was not
  traced into its code.
* The open items of releases 1.3.1, 1.6.1 and 1.7.1 below stand, except the power of release
  1.7.1, which release 1.7.2's layout brings to 8.23 mW.

Releases 1.3.1, 1.6.1 and 1.7.1
===============================

Releases 1.3.1, 1.6.1 and 1.7.1 are new layouts of the three delivered levels, ``nce_d32``,
``nce_lp`` and ``nce_q1p``, with the same bug fixes in their RTL. Function, limits, floorplans,
clocks and flows are those of releases 1.3, 1.6 and 1.7, and the sky130 references
``nce_sky130_d32``, ``nce_sky130_lp`` and ``nce_sky130_q1p`` are synthesized from the same fixed
trees.

The fixes mend two faults against the interface document, both in the RTL that every release
shares:

* A program's bus sequence broke into a read's bus hold (section "Operation flow"). The sequencer
  started a program on a decision that it had registered a cycle before a codeword's data-out
  entry set the hold, and it ended the hold without looking at a credit that had just come back.
  In both cases the program's 80h to 10h, 86.4 us, went out between two codewords of the page,
  which then resumed with ``06h-E0h``. A program now starts only while no hold is set, and the
  hold lasts while a returned credit is still on its way into the count.
* A die mapped after the reset sequence took descriptors and never issued them (section "Die map
  writes"). It now takes work as soon as ``ENABLE`` is set, with no FFh and no poll first, as the
  interface document says.

Releases 1.0, 1.1, 1.2, 1.4 and 1.5 are not rebuilt, and they have both faults. So do the
commits of releases 1.3, 1.6 and 1.7 (bdbfe12, e381a67 and 233ccb9), whose layouts the levels no
longer build. The interface document, section "Releases without the bug fixes", gives what
firmware sees on them.

``bugfix/bugfix-rtl.patch`` goes last in each level's RTL patches, after ``d32/d32-rtl.patch``
for release 1.3.1 and after ``lp/lp-rtl.patch`` for releases 1.6.1 and 1.7.1, whose queue patch
follows it. The bench patches ``bugfix/bugfix-bench.patch`` and ``bugfix/bugfix-d32-bench.patch``
add the runs ``hold_program``, ``hold_credit`` and ``map_after_reset`` to each tree's run list,
and a short late-map case to the ``registers`` run, which sign-off runs (the testbench document,
section "The bug tests"). Release 1.6's port trace and equivalence take release 1.5's tree with
the same fix as their reference, so that they still compare the power patch alone.

The layouts are run 51, and sign-off of each with ``--record`` gave SIGNOFF PASS for
``nce_d32``, ``nce_lp`` and ``nce_q1p`` (run 52). ``make signoff`` from a clean checkout of 18cb79a
rebuilt every release, releases 1.0 to 1.5 byte for byte as in runs 44 and 48 and the fixed levels as
in run 51, and gave SIGNOFF PASS at every IHP level (run 53). The releases are commit 7491065,
which makes the late-map case cover every die, and whose bench passed sign-off's function checks
on all three levels. No clean checkout of 7491065 was run end to end. The kit's extra DRC rules
found 0 errors on the three GDS files (run 54). The sky130 references stay open by the
one ``tool:`` row.

Setup slack rose on the derivative and the low-power revision and fell by 0.10 ns on the
single-port derivative, and hold stays above 0.08 ns everywhere. The single-port derivative's power
rose from 7.97 to 8.77 mW, 0.74 mW of it in the clock tree (2.79 to 3.53 mW). Its tree has 1,404
cells against layout D's 1,244, as layout C of run 47 had 1,438 and drew 3.60 mW, so the tree's
size and power move with small changes of placement, which is still open. The power stays under the
12.0 mW limit, and the outline and its 209 rows are those of release 1.7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 29)
     - Release 1.3.1
     - Release 1.6 (run 43)
     - Release 1.6.1
     - Release 1.7 (run 47)
     - Release 1.7.1
   * - Die, um2
     - 3,609,820
     - 3,638,835
     - 2,699,160
     - 2,699,160
     - 2,528,265
     - 2,528,265
   * - Cells, fill left out, um2
     - 1,100,210
     - 1,097,000
     - 724,247
     - 731,201
     - 739,655
     - 750,583
   * - Setup at the slow corner, ns
     - +0.339
     - +0.748
     - +0.229
     - +0.359
     - +0.983
     - +0.886
   * - Hold, ns
     - +0.088
     - +0.080
     - +0.083
     - +0.099
     - +0.094
     - +0.099
   * - ``power_mw``, mW
     - 16.55
     - 16.67
     - 8.65
     - 8.56
     - 7.97
     - 8.77
   * - Static IR drop, worst rail
     - 0.109%
     - 0.103%
     - 0.031%
     - 0.034%
     - 0.033%
     - 0.034%
   * - Coverage of lines and branches
     - 99.75%, 99.23%
     - 99.75%, 99.23%
     - 99.76%, 99.26%
     - 99.76%, 99.27%
     - 99.76%, 99.28%
     - 99.77%, 99.28%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

What changed in the layouts:

* Release 1.3.1: Metal3 and Metal5 keep back 0.25 and 0.05 of their tracks for the global route
  instead of 0.30 and 0.10, since the first fixed netlist left 13 edges over the adjusted capacity
  at two strap columns inside the scheduler's box. The hold stage repairs the inverse of
  ``test_mode`` on the routed wires, as in release 1.7, after sign-off read 2.525 ns of slew on
  it against 2.507 (run 51).
* Releases 1.6.1 and 1.7.1 run their flows unchanged.

No ECO or metal-change script became unused: every level is a new run of its own flow.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make bugfix-bench``, ``make bugfix-bench-case``
     - The bug tests at each level's own size on the fixed trees, and the same trees without
       ``bugfix/bugfix-rtl.patch``, where every run must end in BENCH FAIL

Open items
----------

* Releases 1.0, 1.1, 1.2, 1.4 and 1.5 keep both faults, and so do the commits of releases 1.3,
  1.6 and 1.7.
* The three bug runs stay out of sign-off's list of twelve and run in the project's own checks on
  the RTL only, not on the netlists. The credit run's timing is made for the 8.695 ns clock.
* Release 1.7.1's power is 8.77 mW against release 1.7's 7.97, in a clock tree of 1,404 cells
  against 1,244. Why the tree's size moves with placement was not looked into.
* Release 1.7.1's mutants are release 1.7's six survivors, three of them not argued.
* No clean checkout of 7491065 itself was run end to end (run 53 was of 18cb79a).

Release 1.7
===========

The levels ``nce_q1p`` and ``nce_sky130_q1p`` now build release 1.7.1 (above), and the figures
below are release 1.7's. Release 1.7 (levels ``nce_q1p`` and ``nce_sky130_q1p``) is a smaller
derivative of release 1.6
for a chip that wants a shorter engine. The descriptor queue is written and read on ``core_clk``
alone, so one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` takes the place of the two two-port 256x32
macros, and the outline is sized anew from the synthesis at 53%. Function, clocks, port budgets,
the power limit, scan and clock gating are release 1.6's. Its limits are release 1.6's with a die
area ceiling of 2,530,000 um2.

Release 1.7 is commit 233ccb9. ``make signoff`` from a clean checkout of 55651ed rebuilt releases
1.0 to 1.6 with final DEFs equal byte for byte to run 44's and release 1.7's equal to run 47's
layout D, and gave SIGNOFF PASS for every IHP level, ``nce_q1p`` included, in 2 hours 19 minutes
(run 48). It then stopped with exit 2 in release 1.7's hand-off steps, which ran side by side and
raced for the hand-off folder's SPEF files. Commit 233ccb9 runs release 1.6's and release 1.7's
steps one at a time and changes nothing else, and release 1.7's steps passed so in run 48's build.
No clean checkout of 233ccb9 was run end to end. ``signoff run signoff/nce_q1p.toml --release``
passed on that build (run 49), and the drc check with the kit's extra rules passed on the GDS
(run 50). CI passed 61 of 61 steps in 1,110 s from a fresh clone of 94807a2, three commits before
55651ed. The sky130 references stay open by the one ``tool:`` row.

Sign-off of layout D gave SIGNOFF PASS at 7.97 mW, setup +0.983 ns, hold +0.094 ns and an IR drop
of 0.033%, on a die 6.3% smaller than release 1.6's.

What changed from release 1.6:

* The queue patch ``q1p/q1p-rtl.patch``, applied after release 1.6's five, puts the queue in one
  single-port macro behind ``nce_sram_1p_256x64``, a wrapper for each kit with the two-port
  wrappers' boundary. The queue write always has the port. A prefetch reads the macro only in a
  cycle with no write, or takes its entry from the last three writes, which the queue keeps in
  flops, exactly when release 1.6 read it (the specification, section "The single-port queue
  derivative"). The wrapper reports a read and a write in one cycle as a simulation error.
* The floorplan is release 1.0's rule on release 1.7's synthesis: 209 rows, a die of 3,169.92 x
  797.58 um, the queue macro on the south edge east of the read staging pair, pins on release
  1.1's edges in its order, and feed points of its own.
* The flow times its routed wires at sign-off's capacitance factors, 1.12 at the slow corner and
  0.88 at the fast one, which took the flow's view of setup from up to 0.575 ns faster than
  sign-off's to within 0.042 ns (run 47). The hold stage repairs the inverse of ``test_mode``,
  which case analysis hides from the timer, on the extracted wires. Power recovery is left out.
* The spare stage adds a reset buffer in each cluster whose flops find no reset net with room
  within reach, and the spare check bounds the reset stubs, the fanout and the free-running spare
  flops.

The stages run the flow's scripts in ``build/q1p`` with ``q1p/settings.tcl`` and release 1.7's kit
views. For release 1.7, ``make ci`` synthesizes the patched RTL for both kits, runs ``nce_q1p``'s
lock, design, bench, coverage and mutant checks, ``nce_sky130_q1p``'s lock, design and bench
checks and early run, the port trace, the per-die comparison with release 1.6 and the queue port
check with their cases, and the flow through placement with the floorplan check and its case,
the equivalence of the placed netlist and the early run on the placed layout, which moved here
from release 1.6. Release 1.6's early run now reads its synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 43)
     - Release 1.7 (run 47)
   * - Die
     - 3,275.52 x 824.04 um, 2,699,160 um2
     - 3,169.92 x 797.58 um, 2,528,265 um2
   * - Core
     - 2,666,558 um2
     - 2,496,716 um2
   * - Macros
     - 6, 795,134 um2
     - 5, 695,781 um2
   * - Flops (spares included)
     - 6,428, 408,235 um2
     - 6,598, 419,048 um2
   * - Clock gates
     - 135, 4,164 um2
     - 139, 4,287 um2
   * - Buffers and inverters
     - 11,376, 84,520 um2
     - 12,077, 89,943 um2
   * - Hold delay cells
     - 748, 11,902 um2
     - 708, 11,235 um2
   * - Other logic
     - 20,515, 198,686 um2
     - 20,553, 200,736 um2
   * - Ties and antenna cells
     - 2,348, 16,740 um2
     - 2,025, 14,404 um2
   * - All cells, fill left out
     - 724,247 um2
     - 739,655 um2
   * - Starting utilization
     - 52.6% (release 1.1's outline)
     - 52.8%
   * - Final utilization, cells and macros
     - 57.0%
     - 57.5%
   * - ``power_mw``
     - 8.648 mW
     - 7.974 mW
   * - Clock, sequential, combinational, macro power
     - 3.402, 4.876, 0.140, 0.229 mW
     - 2.789, 4.809, 0.146, 0.230 mW
   * - ``workload_ns``, ``workload_energy_nj``
     - 1,409,328.7 ns, 12,188.6 nJ
     - 1,409,328.7 ns, 11,237.6 nJ
   * - Setup at the slow corner, hold
     - +0.229 ns, +0.083 ns
     - +0.983 ns, +0.094 ns
   * - Static IR drop, worst rail
     - 0.031%
     - 0.033%
   * - Spare clusters, spare flops, free-running
     - 162, 324, 164
     - 158, 316, 136 (bound 159)
   * - Reset buffers, longest spare reset stub
     - none, 1,532 um
     - 61, 143.5 um

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make q1p-gds``, ``make q1p-picture``, ``make handoff-q1p``
     - Release 1.7: the layout in ``build/q1p/``, its placement picture, and the hand-off views
       in ``build/handoff-q1p/`` with the spare map and the SPEF comparison
   * - ``make q1p-own-checks``, ``make q1p-own-check-cases``, ``make q1p-spares-check``,
       ``make q1p-spare-map``, ``make q1p-trace-final``, ``make q1p-die-compare``,
       ``make q1p-port-check``, ``make q1p-bench-sizes``, ``make q1p-equiv``, ``make q1p-lef-pins``,
       ``make q1p-power-compare``
     - Release 1.7: scan shift, the four-state reset check, the floorplan and scan check and the
       final netlist's equivalence; the spare check and map; the trace between RTL and final
       netlist; the per-die comparison with release 1.6; the queue port check; the bench at 8,
       16 and 32 dies; equivalence of the synthesized netlist; the LEF's edges and order; the
       power table against release 1.6. Each check has a failing case (``-case``)
   * - ``make q1p-paths``, ``make q1p-gap``, ``make q1p-feeds``, ``make q1p-def-check``
     - Release 1.7: the worst paths on sign-off's wires with the queue's port and the staging
       macros, the flow's view of setup against sign-off's, the feed points, and the final DEF
       read back and extracted as sign-off reads it

Open items
----------

* Release 1.7: sign-off's mutants caught 28 of 30 and 16 of 20 in control logic, against release
  1.6's 29 and 18. None of the six survivors lies in the queue. Three are not argued and no test
  catches them, since the bench is locked (the testbench document, section "Surviving mutants
  (release 1.7)").
* Release 1.7: an extraction of a trial layout's DEF split one spare tie net that the flow's
  database holds whole (run 47, layout E). The cause was not found. ``make q1p-def-check`` reads
  the final DEF back as sign-off does and fails on such a net, but the flow does not avoid it.
  Releases 1.3.2, 1.6.2 and 1.7.2 read the DEF back in the flow and write such a net's paths
  again in connected order (run 55).
* Release 1.7: the reset buffers are fed over wires of up to 956 um, and the nets that feed them
  are not held.
* Release 1.7: a die behind the first in line can wait longer than 256 cycles for its prefetch, on
  the fixed priority, as in release 1.6.
* Release 1.7: the clock tree's power moved by 0.81 mW with a small change of placement (run 47,
  layout C), and that spread was not looked into.

Release 1.6
===========

The levels ``nce_lp`` and ``nce_sky130_lp`` now build release 1.6.1, and the figures below are
release 1.6's. Release 1.6 (levels ``nce_lp`` and ``nce_sky130_lp``) is the low-power base revision and the base
of the chip's next full mask set. It carries release 1.5's function in RTL rather than as a metal
fix, adds clock gates on registers that hold their value in most cycles, and places its spare
cells in the flow. It is a new layout on release 1.1's outline and pins, so the chip's floorplan
does not change. Its limits are release 1.0's, with a goal of at most 12.0 mW added for the power
of the bench's sustained workload at the typical corner.

Release 1.6 is commit e381a67. ``make signoff`` from a clean checkout of that commit rebuilt
releases 1.0 to 1.5 with final DEFs equal byte for byte to run 40's, and release 1.6's equal to
run 43's, and gave SIGNOFF PASS for every IHP level, ``nce_lp`` included, in 1 hour 48 minutes
(run 44). ``signoff run signoff/nce_lp.toml --release`` passed (run 45), and the drc check with
the kit's extra rules passed on its GDS (run 46). CI passed 47 of 47 steps in 927 s from a fresh
clone. The sky130 references stay open by the one ``tool:`` row. Commits after e381a67 add run
records, documents, the surviving-mutant check and a merge of two equivalence scripts in
``tools/``, none of which ``make signoff`` or CI runs. One more moves release 1.6's reset reader
of the spare plan into release 1.4's ``spares/layout.py``, which both releases' spare plans read.
Release 1.4's and release 1.6's plans and the spare maps of releases 1.4 to 1.6 came out
byte-equal to those of run 44's commit, but no clean-checkout run covers that commit.

Sign-off of the candidate (run 43) gave SIGNOFF PASS at 8.65 mW against release 1.5's 14.02 mW,
with the workload run exactly as long as release 1.5's, setup +0.229 ns, hold +0.083 ns and an IR
drop of 0.031%. The power document gives the breakdown, the plan and the table before and after.

What changed from release 1.5:

* The power patch ``lp/lp-rtl.patch``, applied after release 1.5's four patches, puts 49 clock
  gates in front of 786 registers of the register file, the APB bridge, the scheduler and the
  sequencer, each on an enable that the RTL already had (the units document, section "Clock
  gates of release 1.6"). Every port transaction of the workload run keeps its cycle on the RTL
  and the final netlist (``make lp-trace-final``), and the synthesized netlist is proved equal
  to release 1.5's RTL with scan held off (``make lp-equiv``). Two things are not proved. In
  scan mode the two RTLs differ by design, since every new gate opens on ``scan_en``. With a
  clock edge at the very moment a synchronized reset ends, a gate still open from reset loads
  once more, which the proof finds when it lets the edge and the reset release race. The
  synchronized resets release just after an edge, so recovery timing, which sign-off checks,
  keeps that case out.
* Release 1.5's sticky error registers are ordinary scan flops, in the chains.
* The flow places 162 spare clusters of release 1.4's mix inside the tree stage, once the port
  buffers stand and before the trees. Every logic cell and port pin has two clusters within 150
  um, and every core-domain cell a free-running core spare flop within 150 um.
* The clock tree is built from ``sg13g2_buf_2`` to ``sg13g2_buf_8`` for about 130 ps of
  clock-pin slew at typical, and a power recovery stage sizes cells down after routing where
  setup keeps 0.6 ns.

The stages run the flow's scripts in ``build/lp`` with ``lp/settings.tcl``, from a start
floorplan written from release 1.1's final DEF as for the grade.

For release 1.6, ``make ci`` synthesizes the patched RTL for both kits, runs ``nce_lp``'s lock,
design, bench, coverage and mutant checks, ``nce_sky130_lp``'s lock, design and bench checks and
early run, the port trace with its case, and the flow through placement with the floorplan check,
the equivalence of the placed netlist and the early run on the placed layout, which moved here
from release 1.0.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make lp-gds``, ``make lp-picture``, ``make handoff-lp``
     - Release 1.6: the layout in ``build/lp/``, its placement picture, and the hand-off views in
       ``build/handoff-lp/`` under release 1.1's file names with the spare map and the SPEF
       comparison
   * - ``make lp-own-checks``, ``make lp-own-check-cases``, ``make lp-spares-check``,
       ``make lp-spare-map-check``, ``make lp-trace-final``, ``make lp-bench-sizes``,
       ``make lp-lef-pins``, ``make lp-gate-report``, ``make lp-power-compare``
     - Release 1.6: scan shift, the four-state reset check, the floorplan and scan check and the
       final netlist's equivalence; the spare check and map; the port trace; the bench at 8 and
       32 dies; the LEF against release 1.1's; the clock gate report on the built tree; the power
       table against release 1.5. Each check has a failing case (``-case``)

Open items
----------

* Release 1.6: sign-off's control mutants caught 18 of 20, where release 1.5's draw caught 19 of
  20. The new survivor (``nce_die_ctx.v``, line 544) lies in logic that the power patch does not
  change, and the bench is release 1.5's, unchanged. ``make lp-mutant-survivors`` puts each of
  the three survivors to an equivalence proof from reset, and all three end undecided within
  their budgets, so the target fails. The testbench document, section "Surviving mutants
  (release 1.6)", argues each in writing; one (``state == S_UNINIT`` stuck at 1) holds only with
  resets as long as the specification asks.
* Release 1.6: 164 spare flops run free, where the core rule needs 92, and they draw 0.72 mW. No
  check bounds their number (LPR-2).
* Release 1.6: spare flop resets run up to 1,531 um from the other loads of their net, because
  near the west edge every reset net that drives only resets has its 8 loads (LPR-1).
* Release 1.6: sign-off counts the SRAMs' access energy as if their enables were independent. The
  block's power with one access per enabled cycle is estimated at about 10.4 mW (PPR-5).

Release 1.5
===========

Release 1.5 is commit f0e96cb. ``make signoff`` from a clean checkout of that commit rebuilt
releases 1.0 to 1.4 with final DEFs equal byte for byte to run 36's, then the metal fix, and gave
SIGNOFF PASS for ``nce``, ``nce_eco1``, ``nce_130mhz``, ``nce_d32``, ``nce_spares`` and
``nce_eco2``, and the project's own checks passed (run 40). ``signoff run
signoff/nce_eco2.toml --release`` passed on the same layout (run 41), and the drc check with the
kit's extra rules passed on its GDS (run 42). The sky130 references stay open by the one
``tool:`` row. The release goes out with the open items listed below and under
`Items open in every release`_. Commits after f0e96cb add the release's run records and documents
and change no stage script, constraint, RTL or bench.

.. image:: eco2_region.png
   :width: 100%

The picture (``make eco2-picture``) shows the register file's region with the 18 spares that the
fix uses in red, the other spares in pink and the wires of the 44 nets that it routed, by layer.

What changed from release 1.4 (the metal fix document, and the interface document, section
"Sticky error bits (release 1.5)"):

* ``STATUS`` bit 2 ``ADDR_ERROR`` and bit 3 ``MAP_REFUSED`` record an access to an address not
  listed and a refused die map write. They are write-one-to-clear, and only a core reset clears
  them otherwise. The RTL and bench changes are patches in ``eco/`` on release 1.1's tree.
* The fix is 16 gates and two flops on 18 spares in five clusters. It taps the read multiplexer's
  own match of the ``STATUS`` address and takes the refusal from the bridge's held answer, so it
  stays off the die map paths that end in the block's worst setup slack.
* No cell was added, moved, removed or resized, and fill stays as placed. Exactly 44 nets were
  routed again, all on Metal2 to Metal4 with every other wire held. Six masks change (Metal2,
  Metal3, Metal4, Via1, Via2, Via3), and Metal1, Via4, Metal5, TopMetal1 and every base layer are
  release 1.4's.

The stages (``eco2/``) run on release 1.4's final database in ``build/eco2``: the plan, its
equivalence proof against the patched RTL, edit, route, final, GDS and the mask comparison.
``make handoff-eco2`` writes the views into ``build/handoff-eco2/`` with release 1.1's file names,
the spare map of the spares left and the change list for the mask order.

For release 1.5, ``make ci`` applies the patches, synthesizes the patched RTL for both kits, runs
``nce_eco2``'s lock, design and bench checks on the RTL with the sticky run's failing case,
``nce_sky130_eco2``'s lock, design and bench checks, and the early run of each on its synthesized
netlist.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco2-gds``, ``make eco2-masks``, ``make handoff-eco2``
     - Release 1.5: the plan with its equivalence proof, the edit, route and final stages on
       release 1.4's routed database in ``build/eco2/``, the GDS, the mask comparison, and the
       hand-off views with the change list in ``build/handoff-eco2/``
   * - ``make eco2-own-checks``, ``make eco2-own-check-cases``, ``make eco2-route-case``,
       ``make eco2-masks-case``, ``make eco2-cost``, ``make eco2-spef-compare``, ``make eco2-picture``
     - Release 1.5: scan shift, the four-state reset check, the floorplan and scan check, the
       spare map, the plan's proof and the bench's sticky run, and their failing cases; the route
       check's and the mask comparison's cases; the timing cost against release 1.4 and the SPEF
       comparison on sign-off's wires; the picture

Open items
----------

* Release 1.5: the two fix flops are in no scan chain (their scan pins stay tied), so the chip's
  scan test neither sets nor observes them, and the faults of the fix's gates that only they
  observe are not covered.
* Release 1.5: clock arrivals moved by up to 10.5 ps with no clock net touched. We take it for the
  coupling of the new wires in sign-off's extraction and did not check it net by net.
* Release 1.5: sign-off's mutant draw put none of its 30 mutants in the new logic. The bench's
  sticky run is held to five hand-made faults of it instead (``make eco2-bench-case``).
* Release 1.5: the bench accepts either outcome for an access cut by a reset, as the interface
  allows, and in its reset cases every cut access went unserved, so the served outcome was not
  exercised.
* Release 1.5: the route's blockages keep the clock rule's spacing only for clock wires within
  150 um of the fix's pins. The final stage checks the whole layout for the rule's spacing.
* Release 1.5: CI runs the patched bench on the RTL but not release 1.5's coverage and mutant run,
  which would take it past 20 minutes. ``make signoff`` runs them.

Release 1.4
===========

Release 1.4 is commit cffee97. ``make signoff`` from a clean checkout of that commit rebuilt
releases 1.0 to 1.3 with final DEFs equal byte for byte to run 31's, then the spares, and gave
SIGNOFF PASS for ``nce``, ``nce_eco1``, ``nce_130mhz``, ``nce_d32`` and ``nce_spares``, and the
project's own checks passed (run 36). ``signoff run signoff/nce_spares.toml --release`` passed on
the same build (run 37), and the drc check with the kit's extra rules passed on the spares' GDS
(run 38). The sky130 references stay open by the one ``tool:`` row; release 1.4 has release 1.1's
RTL, so release 1.1's reference stands for it. The release goes out with the open items listed
below and under `Items open in every release`_. Commits after cffee97 add the release's run
records, picture and documents, and change no stage script, constraint, RTL or bench. Two later
commits tidy the plan script and the edit stage with the plan and final DEF byte-equal, and
correct the spare map's cluster table, which at cffee97 named a clock net behind a clock gate in
311 of its 405 rows where it should name the nearest free-running one (integration notes, "The
spare map").

.. image:: spares.png
   :width: 100%

The picture (``make spares-picture``) shows the 135 clusters framed in red with their numbers,
and the spare flops in blue, over release 1.1's cells.

What changed from release 1.1 (the spare cell document):

* 2,970 spare cells in 135 clusters of 22: NAND2, NOR2 and inverters, an AOI21, an OAI21, a MUX2
  and an XOR2, three buffers, two delay cells, an antenna diode, two of the block's scan flops
  and four tie cells. Every gate input and each flop's data and scan pins are tied low, eight
  pins a tie cell, and every spare is ``dont_touch`` and named ``spare_<cluster>_<kind><n>``.
* Every logic cell has two clusters within 150 um (Manhattan, to a cluster's mean): 147.4 um to
  the nearest at most and 149.8 um to the second.
* Each spare flop is clocked and reset from its domain's trees and holds 0 from reset on. The
  clock tree had room for only 16 more loads on free-running leaves, so most spare flops hang on
  leaves behind clock gates.
* Nothing of release 1.1 moved, was removed or resized. Its function, netlist (spares aside),
  outline, pins, LEF and clock tree are kept, and the router moved 479 of its nets.

The stages (``spares/``) run on release 1.1's final database in ``build/spares``: a timing session
for the hold of release 1.1's registers, the plan, and the edit, route and final stages, each
saving its database. ``make handoff-spares`` writes release 1.4's views into
``build/handoff-spares/`` with release 1.1's file names and the spare map, and its SPEFs carry
sign-off's own extraction, as ``make spares-spef-compare`` shows net by net.

``make ci`` ends with a line counting passed and failed steps, and took 16 minutes (953 s) from a
fresh clone of commit 0ac7c4f with an empty HOME, 28 of 28 steps, on an idle machine. Release 1.4
adds no step, since every check of its own needs a routed database.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make spares-layout``, ``make spares-gds``, ``make spares-map``, ``make handoff-spares``
     - Release 1.4: the hold session, plan and spare stages on release 1.1's routed database in
       ``build/spares/``, the GDS, the spare map, and the hand-off views in
       ``build/handoff-spares/``
   * - ``make spares-own-checks``, ``make spares-own-check-cases``, ``make spares-cost``,
       ``make spares-spef-compare``, ``make spares-picture``
     - Release 1.4: scan shift, the four-state reset check, equivalence, the floorplan and scan
       check and the coverage check, and their failing cases; the timing cost against release
       1.1 and the SPEF comparison, both on sign-off's extracted wires; the picture

Open items
----------

* Release 1.4: the plan wanted each spare flop on a free-running clock leaf with fewer than eight
  sinks. Release 1.1's tree was built to the fanout limit of 8 and its free-running leaves had
  room for 16 more loads against 270 spare flops, so 236 spare flops are on leaves behind clock
  gates and 20 on free-running nets above the leaves (review rows SP-1 and SPR-2). A fix that
  needs a free-running clock moves its flop's clock to the net that the spare map's cluster table
  names, which may be far.
* Release 1.4: the tie nets were to stay in Metal1 and Metal2 inside their cluster. Three ways of
  keeping them there failed (run 34), and 537 of 540 reach Metal3 or above. No check shows that
  each tied pin hangs on a branch of its own, so that cutting it frees that pin alone (review row
  SPR-4).
* Release 1.4: the spares do not keep release 1.1's timing within a few ps, as the plan expected.
  Hold is +0.085 ns against +0.082, but the clock and reset nets that took a spare moved a reset's
  recovery slack by up to 1.275 ns, a data endpoint's setup by 0.835 ns and a clock arrival by
  113 ps, each with slack to spare, and the worst clock pin slew is 147 ps against sign-off's
  150 ps (review row SPR-1).
* Release 1.4: the coverage rule is met by 0.2 um, measured to each cluster's mean, with spares up
  to 38.3 um from it. Measured to every cell of a cluster, fewer logic cells would have two
  clusters in reach. The search placed 135 clusters against the plan's estimate of about 80.
* Release 1.4: the hand-off SPEFs of releases 1.0 to 1.3 are the flow's extraction scaled by 1.11
  and 0.89 in resistance and capacitance. On release 1.1 that gave each net 0.93 to 2.2 times
  sign-off's capacitance and 0.11 to 0.85 times its resistance. Release 1.4's are OpenROAD's
  extraction of the final DEF scaled as sign-off scales, and equal to sign-off's net for net. The
  earlier releases' views stay as released (integration notes, "Spare cells (release 1.4)").

Release 1.3
===========

The levels ``nce_d32`` and ``nce_sky130_d32`` now build release 1.3.1, and the figures below are
release 1.3's. Release 1.3 is commit bdbfe12. ``make signoff`` from a clean checkout of that commit rebuilt
releases 1.0 to 1.2 with final DEFs equal byte for byte to run 26's, then the derivative, and gave
SIGNOFF PASS for ``nce``, ``nce_eco1``, ``nce_130mhz`` and ``nce_d32``, and the project's own
checks passed (run 31). ``signoff run signoff/nce_d32.toml --release`` passed on the same build
(run 32), and the drc check with the kit's extra rules passed on the derivative's GDS (run 33). The
sky130 reference of each release, ``nce_sky130_d32`` among them, stays open by the one ``tool:``
row, so the design is not signed off at every level, and the release goes out with the open items
listed below and under `Items open in every release`_. Commits after bdbfe12 add the release's run
records, pictures and documents, and change no RTL, bench, constraint or layout stage script. One
of them joins the path reports' logic depth procedure into one file and has the gap report take
its capacitance factor from the settings; neither script is a stage input, and their reports of
every level came out byte-equal.

.. image:: placement_d32.png
   :width: 100%

The derivative is 3,790 x 953 um, and the 16-die block 3,276 x 824 um. The six two-port SRAMs
stand in rows along the north and south edges with their pins facing the logic, the PHY side of
the data path sits to the west, and the die contexts fill the strip east of it, with the
scheduler in a box at their centre and the register file at the east end. The picture shows the
placement of release 1.3 with the cells coloured by unit. It is drawn by ``make d32-picture``
(``flow/placement_picture.py``) from the layout of run 29, and ``doc/layout_d32.png`` (``make
d32-picture-routed``) shows the same layout routed. The floorplan document explains the
floorplans, ``doc/placement_130mhz.png`` and ``doc/placement.png`` show releases 1.2 and 1.1, and
``doc/eco1_region.png`` shows where the ECO's cells went, and ``doc/spares.png`` (above) release
1.4's spare clusters.

What changed from release 1.1 (the interface document, section "The 32-die derivative"):

* ``NUM_DIES`` is 32 and each die queues 16 descriptors, 512 in all, in two 512x32 SRAMs.
* A descriptor is named by its die and tag. Firmware keeps a tag unique among its die's
  outstanding descriptors, and both ECC streams carry the die beside the tag
  (``ecc_enc_req_die``, ``ecc_dec_die``, 5 bits each).
* ``phy_ce_n`` is 16 bits, two LUNs on each chip enable, and the die map has 32 entries.

The RTL and bench changes are patches in ``d32/`` that ``make`` applies to a copy of release 1.1's
patched tree under ``build/d32/src``, whose ``nce_top`` defaults to 32 dies and 16 entries a die,
so the bench, gate simulation and equivalence elaborate the derivative with no parameter
overridden. The released trees never take the patch. The derivative is synthesized for both kits
and laid out in stages of its own under ``build/d32``, with its own settings and constraints, on
an outline that release 1.0's floorplan rule derives from its own netlist. The clock tree, global
route and grid stages are one script each with settings for release 1.0, the grade and the
derivative, and releases 1.0 to 1.2 rebuild byte for byte with them. The flow reads the cells with
sign-off's Liberty copies and scales its extracted wires by corner as sign-off does, which cut the
gap between the two views from 0.667 to 0.123 ns at most, and it repairs setup with 0.7 ns of
margin for the estimates before routing (runs 28 and 29). Global route must end with no overflow,
and ended with none.

``make handoff-d32`` writes release 1.3's views into ``build/handoff-d32/``, with the file names of
release 1.1's table below and the derivative's own sky130 reference, and the integration notes
give its outline, pins, clock table, latencies, power and IR drop.

For release 1.3, ``make ci`` synthesizes the derivative's tree for both kits and runs the lock,
design and bench checks of ``nce_d32`` and ``nce_sky130_d32`` and the early run of each on its
synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make d32-synth``, ``make d32-synth-sky130``, ``make d32-gds``, ``make handoff-d32``
     - Release 1.3: the derivative's synthesis for both kits, its layout to the final database and
       GDS in ``build/d32/``, and its hand-off views in ``build/handoff-d32/``
   * - ``make d32-paths``, ``make d32-gap``, ``make d32-picture``, ``make d32-picture-routed``
     - Release 1.3: the watched paths on sign-off's wires, the gap between the flow's and
       sign-off's setup slack on every endpoint, and the pictures
   * - ``make d32-own-checks``, ``make d32-own-check-cases``
     - Release 1.3: scan shift, the four-state reset check with 16 chip enables, the floorplan
       check, the races landing check and the bench at 32, 16 and 8 dies, and their failing cases

Open items
----------

* Release 1.3: the plan puts the sequencer beside the scheduler. Three placements were tried and
  judged at placement and global route: a fence of the sequencer with its fan-in, a box of its
  registers alone beside the scheduler, and the register file's box moved so that the die walk
  would follow it. Each brought congestion and 7 to 12 tracks of overflow (or 19,885 congested
  places) and did not bring it closer, so the sequencer stays where the placer puts it, its control
  registers near the die map and the contexts' east half (review row D32R-1, run 29). Its row
  address is sign-off's worst path at +0.339 ns.
* Release 1.3: sign-off takes at most twelve bench runs, so the derivative's list has the new
  ``full_queues`` run in place of ``random +seed=11``. The random run is in the tree's run list,
  and ``make d32-bench-sizes`` runs all thirteen at 32, 16 and 8 dies. The twelve runs read 36.5 to
  39.5 s against sign-off's 40 s, which leaves little margin.
* Release 1.3: the reference model takes an urgent read that ends ABORTED at any PHY reset before
  it reached the bus, since it can't tell a read waiting in the command FIFO from one still in its
  slot, so the rule that a late suspend's urgent read survives the reset is checked only by the
  directed case in ``phy_reset``.
* Release 1.3: the hand-off SPEF files scale one nominal extraction by 1.11 and 0.89 in resistance
  and capacitance, as for releases 1.0 to 1.2, while the derivative's flow and sign-off scale
  capacitance alone by 1.12 and 0.88.

Release 1.2
===========

Release 1.2 is commit e76d4e1. ``make signoff`` from a clean checkout of that commit rebuilt
releases 1.0 and 1.1 with final DEFs equal byte for byte to run 20's, then the grade, and gave
SIGNOFF PASS for ``nce``, ``nce_eco1`` and ``nce_130mhz``, and the project's own checks passed
(run 26). ``signoff run signoff/nce_130mhz.toml --release`` passed on the same build (run 27), and
the drc check with the kit's extra rules passed on the grade's GDS (run 25). The sky130
reference of each release stays open by one ``tool:`` row, so the design is not signed off at
every level, and the release goes out with the open items listed below and under
`Items open in every release`_. Commits after e76d4e1 add the release's run records and
documents, and change no RTL, bench, constraint or script.

What changed from release 1.1 (the interface document, section "The 130 MHz grade"):

* ``core_clk`` runs at 7.692 ns (130 MHz) at the slow corner. Ports, registers, function and
  cycle counts are release 1.1's, and the RTL and bench are release 1.1's patched tree.
* The completion timers tick every 0.985 us. Firmware writes ``T_READ`` 51, ``T_PROG`` 915,
  ``T_ERASE`` 3,047, ``T_SUSPEND`` 21 and ``T_POLL`` 11 before it sets ``CTRL.ENABLE``, and the
  timers reach 4.03 ms.

The grade is built from a new synthesis of the patched RTL against 7.692 ns, in stages of its own
under ``build/130mhz`` (``grade/``), so no stage of release 1.0 or 1.1 runs again. Its floorplan
reads release 1.1's outline, rows, tracks, pins, SRAM places and straps from release 1.1's final
DEF. Its clock stage clocks the read staging SRAMs early and their capture registers late, and
its repair works to a setup margin of 0.55 ns over its own view, because sign-off read the first
layout up to 0.435 ns slower (runs 23 and 24).

``make handoff-130mhz`` writes release 1.2's views into ``build/handoff-130mhz/``, with the file
names of release 1.1's table below: the GDS and LEF, the netlists with and without supply pins,
SPEF and Liberty at the slow, typical and fast corners, the stand-alone SDCs of the functional and
shift modes, and release 1.1's sky130 reference, since the RTL is the same. ``make
130mhz-lef-pins`` compares its LEF with release 1.1's pin by pin and finds no difference, and
the integration notes give the grade's clock table, latencies, power and IR drop.

For release 1.2, ``make ci`` synthesizes the patched RTL against 7.692 ns and runs
``nce_130mhz``'s lock, design and bench checks and its early run on that netlist.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make 130mhz-synth``, ``make 130mhz-gds``, ``make handoff-130mhz``
     - Release 1.2: the grade's synthesis, its layout to the final database and GDS in
       ``build/130mhz/``, and its hand-off views in ``build/handoff-130mhz/``
   * - ``make 130mhz-paths``, ``make 130mhz-gap``, ``make 130mhz-picture``
     - Release 1.2: the worst paths with the read paths of all six SRAMs on sign-off's wires, the
       gap between the flow's and sign-off's setup slack on every endpoint, and the placement
       picture
   * - ``make 130mhz-own-checks``, ``make 130mhz-own-check-cases``, ``make 130mhz-timer-poll``
     - Release 1.2: the own checks at 7.692 ns and their failing cases, and the timer run

Open items
----------

* Release 1.2: the races run's aimed PHY reset lands 7.28 core cycles after the resumed data-out's
  06h at 7.692 ns (7.25 at 32 dies), against a window of 7 to 11 cycles whose guard is seen to fail
  at 11.68. The margin at the low end is 0.28 cycles. The design review had expected about 9.9.
* Release 1.2: ``T_ERASE`` = 3,047 lies 1 ppm over tBERS at 7.692 ns, so a core clock that runs
  fast of 130 MHz can poll an erase a few nanoseconds early. The interface description gives
  3,048 for such a clock (review row GR-4). The timer run times ``T_READ`` only.
* Release 1.2: the grade's level draws its own mutants, and one control-logic mutant that release
  1.1's draw did not have survives the bench: the urgent slot's storage write of die 7 stuck at 1
  (``nce_die_ctx.v`` line 621). The bench can't change in this release, so a directed run of its
  own, ``make 130mhz-urgent-slot``, catches the mutant (testbench document, "The 130 MHz grade").
  Sign-off still counts it as a survivor (18 of 20 in control logic, against a bar of 70%).
* The grade's two directed testbenches (timer run, urgent slot run) share their clocks, resets and
  APB tasks by copy.

Release 1.1
===========

Release 1.1 is commit 52b5529. ``make signoff`` from a clean checkout of that commit rebuilt
release 1.0 and then the ECO, gave SIGNOFF PASS for ``nce`` and ``nce_eco1``, and the project's
own checks passed (run 17 in ``runs/``). ``signoff run signoff/nce_eco1.toml --release`` passed on
the same build (run 18), and the drc check with the kit's extra rules passed on the ECO's GDS (run
19). The sky130 reference of each release stays open by one ``tool:`` row, so the design is not
signed off at every level, and the release goes out with the open items listed below and under
`Items open in every release`_. Commits after 52b5529 add the release's run records, pictures and
documents, and change no RTL, bench, constraint or script. On a newly started machine with
sign-off 1.6d, ``make signoff`` from a clean checkout of commit ba6f5c7 gave the same verdicts and
figures (run 20), and the release runs of ``nce_eco1`` and ``nce`` passed on that build (run 21).

What changed from release 1.0 (the interface document, section "Differences from release 1.0"):

* An urgent read whose suspend has been picked is in flight. Clearing ``CTRL.ENABLE`` no longer
  stops it or the suspended operation, and both complete with ``ENABLE`` clear.
* ``DIE_MAP`` writes are checked. A write while ``ENABLE`` is set, or one that would put two
  mapped dies on one chip enable and LUN, ends with ``apb_pslverr`` and changes nothing.

Release 1.0's RTL, constraints and layout scripts are unchanged, and ``make gds`` still rebuilds
its database. The RTL and bench changes are patches in ``eco/`` that ``make`` applies to a copy
under ``build/eco1/src``. The ECO adds 253 cells of patch logic and copies 2 gates of release
1.0's write decode, and repair adds 44 buffers and hold cells. Every release 1.0 cell keeps its
place, and the ports, pins, outline and clock tree are kept (the ECO document).

``make handoff`` writes release 1.1's views into ``build/handoff/``, and ``make handoff-1.0``
writes release 1.0's into ``build/handoff-1.0/``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``nce_top.gds``, ``nce_top.lef``
   * - Netlists
     - ``nce_top.v`` (no fill), ``nce_top_pg.v`` (every cell and supply pin, for LVS)
   * - Parasitics and timing models, slow, typical and fast corners
     - ``nce_top_CORNER.spef``, ``nce_top_CORNER.lib``
   * - Constraints, functional and scan shift modes, standing alone
     - ``nce_func.sdc``, ``nce_shift.sdc``
   * - sky130 reference, from the same RTL
     - ``sky130/nce_top.v``, ``sky130/cells.rpt``, ``sky130/timing.rpt``, ``sky130/gatesim.rpt``

The integration notes tell the chip team how to use them.

For release 1.1, ``make ci`` applies the patches, synthesizes the patched RTL for both kits, runs
``nce_eco1``'s lock, design, bench, coverage and mutant checks and ``nce_sky130_eco1``'s lock,
design and bench checks, and the early run of each on its synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco1-src``, ``make eco1-synth``, ``make eco1-gds``
     - Release 1.1: the patched copy of the sources, its synthesis, and the ECO on release 1.0's
       routed database to the final database and GDS, in ``build/eco1/``
   * - ``make handoff``, ``make handoff-1.0``
     - The hand-off views of release 1.1 in ``build/handoff/`` and of release 1.0 in
       ``build/handoff-1.0/``, with their check
   * - ``make paths``, ``make eco1-paths``, ``make picture``, ``make eco1-picture``
     - The worst paths of each clock, mode and corner on sign-off's extracted wires, and the
       placement pictures, of either release

Open items
----------

* The rules that synthesize the patched RTL and write the ECO's polarity wrapper in
  ``eco/eco1.mk`` follow the dates of their inputs rather than their content, unlike the other
  stages, so a checkout whose files are newer than an existing build folder redoes them. The
  result is the same netlist. They belong to release 1.1 and were left as they are.

Release 1.0
===========

Release 1.0 is commit 189f340. ``make signoff`` from a clean checkout of that commit gave SIGNOFF
PASS for ``nce`` (run 13), and ``signoff run signoff/nce.toml --release`` passed on the same
build (run 14). Its RTL is the locked copy, and ``make signoff`` rebuilds and signs it off ahead
of release 1.1. Its figures are in run 13's record and its open items in the README of that
commit.

For release 1.0, ``make ci`` runs the block's sign-off checks that need only the sources (lock,
design, bench, coverage, mutants), the layout through placement, the floorplan check, equivalence
of the placed netlist with the RTL, the early sign-off run on the placed layout, the bench at 8
and 32 dies, and for the sky130 reference its synthesis, lock, design and bench checks and its
early run on the synthesized netlist. Each own check runs with its failing case.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make synth``, ``make synth-sky130``
     - Synthesis of either kit into ``build/syn/``
   * - ``make place``, ``make gds``
     - The layout through placement, or to the final database and GDS, in ``build/flow/``
   * - ``make scan-sim``, ``make xcheck``, ``make bench-sizes``
     - The scan shift through every chain, the four-state reset check, and the bench at 8 and 32
       dies, each with its failing case (``*-case``)

Targets
=======

Release 1.1's figures come from run 17 on commit 52b5529, release 1.2's from run 24, which the
clean checkout of run 26 repeated, and release 1.3's from run 30 and the watched paths of run 29,
which the clean checkout of run 31 repeated, and release 1.4's from run 35, which the clean
checkout of run 36 repeated, and release 1.5's from run 39, which the clean checkout of run 40
repeated, unless a row names another run. Release 1.0's figures (run 13, commit 189f340) are given
where they differ from release 1.1's.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.1 (115 MHz)
     - Release 1.2 (130 MHz)
     - Release 1.3 (32 dies, 115 MHz)
     - Release 1.4 (spares, 115 MHz)
     - Release 1.5 (metal fix, 115 MHz)
     - Measured by
   * - Core clock at the slow corner (1.08 V, 125 C)
     - 115 MHz (8.695 ns), and 130 MHz (7.692 ns) for the grade
     - setup slack +0.930 ns on the die map's write enable (1.0: +1.039 ns)
     - setup slack +0.535 ns on the raw core reset's bound, +0.564 ns on the read staging
       SRAMs' read data
     - setup slack +0.339 ns on the sequencer's row address
     - setup slack +0.917 ns on the die map's write enable
     - setup slack +0.902 ns on the die map's write enable
     - sign-off ``slack``
   * - Hold, every mode and corner
     - slack 0 or more
     - +0.082 ns (fast corner)
     - +0.057 ns (fast corner, a program staging SRAM input)
     - +0.088 ns (fast corner)
     - +0.085 ns (fast corner, a PHY data input)
     - +0.085 ns (fast corner, a PHY data input)
     - sign-off ``slack``
   * - The pick loop, and the urgent read flags
     - met at the slow corner
     - +1.338 and +1.634 ns (1.0: +1.362 and +1.718 ns)
     - +0.963 and +1.115 ns
     - +0.680 and +0.974 ns; the pick to the row address +0.367 ns and the die map's write enable +1.713 ns
     - not read apart; ``make spares-cost`` compares every endpoint with release 1.1
     - not read apart; ``make eco2-cost`` compares every endpoint with release 1.4
     - ``make eco1-paths``, ``make 130mhz-paths``, ``make d32-paths`` on sign-off's wires
   * - Port budgets: ECC, command and completion, PHY, APB
     - 3.5, 4.8, 8 of 20, 12.5 ns
     - met, within the setup slack above
     - met, within the setup slack above
     - met, within the setup slack above, ``ecc_enc_req_die`` and ``ecc_dec_die`` in the ECC budget
     - met, within the setup slack above
     - met, within the setup slack above
     - sign-off ``sdc`` and ``slack``
   * - Urgent read to suspend in the PHY command FIFO, bus idle
     - 6 core cycles at most
     - 4
     - 4
     - 4, with 32 dies mapped
     - 4
     - 4
     - bench ``urgent`` run, sign-off goal ``bench_suspend_cycles``
   * - A page across the ECC side
     - 1,080 core cycles
     - 1,080
     - 1,080
     - 1,080, with 32 dies mapped
     - 1,080
     - 1,080
     - bench ``workload`` run, sign-off goal
   * - A page's data phase on the NAND bus
     - 4,320 PHY cycles
     - 4,320
     - 4,320
     - 4,320, with 32 dies mapped
     - 4,320
     - 4,320
     - bench ``workload`` run, sign-off goal
   * - ECO: cells added, moved, removed, resized
     - at most 330, 0, 0, 0
     - 299, 0, 0, 0
     - (a new layout)
     - (a new layout)
     - 2,835 spares and tie cells (2,970 with the diodes), exactly the plan's, and 0, 0, 0
     - 0, 0, 0, 0 (18 spares wired in)
     - sign-off ``frozen`` and its goals
   * - ECO: nets rerouted
     - at most 860
     - 791
     - (a new layout)
     - (a new layout)
     - 1,351 against a bound of 1,432: 540 tie nets, 332 joined clock and reset nets, 479 moved
     - 44, exactly the mapping's: 18 new nets, 11 tapped, 2 moved read data terms, 13 tie nets
     - sign-off ``frozen`` and its goal
   * - Spare clusters in reach of every logic cell, Manhattan to a cluster's mean
     - two within 150 um
     - (no spares)
     - (no spares)
     - (no spares)
     - 147.4 um to the nearest and 149.8 um to the second, at most; 135 clusters
     - release 1.4's clusters, 2,952 spares left
     - ``make spares-coverage``, and the plan script, which fails above 150 um
   * - Timing against release 1.1, every endpoint and register clock pin, sign-off's wires
     - written down, the largest change and where
     - 
     - 
     - 
     - worst hold +0.085 ns against +0.082; a hold endpoint under 0.2 ns lost 53 ps at most;
       setup of a data endpoint down by 0.835 ns at most, a reset pin's recovery by 1.275 ns,
       a clock arrival up by 113 ps (spare cell document, "What the spares cost")
     - against release 1.4: worst setup +0.901 against +0.917 ns, hold unchanged, the answer
       register's bit 3 down by 0.571 ns to +2.942 ns, clock arrivals moved by 10.5 ps at most (metal
       fix document, "What it costs")
     - ``make spares-cost``
   * - Ports, pins and their order, outline, against the release before
     - unchanged
     - unchanged, with the clock tree and the placement of release 1.0's cells
     - unchanged; the LEF's 408 pins and 492 shapes equal release 1.1's
     - a new outline; 424 signal pins on release 1.1's edges and in its order
     - unchanged, with release 1.1's clock tree and placement; the LEF equals release 1.1's
     - unchanged, with release 1.4's clock tree, placement and base layers; six masks changed, Metal2
       to Metal4 and Via1 to Via3
     - sign-off ``frozen``, ``make 130mhz-lef-pins``
   * - Starting utilization
     - 53%
     - 53.2% at release 1.0's floorplan (56.0% after the ECO)
     - 52.9% on release 1.1's outline
     - 53.2% on its own outline (56.1% final)
     - release 1.1's (57.6% final with the spares)
     - release 1.4's (57.6% final)
     - floorplan stage and its check
   * - Die area, at most (outline at RTL freeze)
     - 2,699,200 um2
     - 2,699,160 um2 (3,275.52 x 824.04 um)
     - 2,699,160 um2
     - 3,609,821 um2 (3,789.60 x 952.56 um), against its own goal of 3,800,000 um2
     - 2,699,160 um2, release 1.1's outline
     - 2,699,160 um2, release 1.4's outline
     - sign-off goal ``die_area_um2``
   * - Static IR drop, each rail, chip and block together
     - 3%, of which the block keeps 0.5%
     - block 0.043% (0.52 mV), fed at TopMetal2 stripes every 160 um
     - block 0.051% (0.61 mV), the same feed points
     - block 0.109% (1.31 mV), stripes every 160 um
     - block 0.044% (0.53 mV), the same feed points
     - block 0.044% (0.53 mV), the same feed points
     - sign-off ``ir`` and goal ``ir_drop_pct``
   * - Placed instances
     - about 32,000 (estimate)
     - 39,573 without fill (30,044 synthesized, buffers and ties aside), six SRAMs
     - 38,957 without fill (29,426 synthesized, buffers and ties aside), six SRAMs
     - 66,305 without fill (about 71,000 planned, ceiling 142,000), 54,302 synthesized, six SRAMs
     - 42,543 without fill: release 1.1's 39,573 and 2,970 spares
     - 42,543 without fill, release 1.4's
     - sign-off ``size`` and ``placement``
   * - First status poll of a read with the grade's timer values
     - not before tR (50 us)
     - (115 MHz tick)
     - 50.700 us, and 45.140 us with the reset values
     - (115 MHz tick)
     - (115 MHz tick)
     - (115 MHz tick)
     - ``make 130mhz-timer-poll``
   * - sky130 reference: no unmapped cells
     - none
     - none, 24,061 cells
     - release 1.1's reference
     - none, 41,309 cells
     - release 1.1's reference
     - none, 24,304 cells
     - reference sign-off ``size``, hand-off ``sky130/cells.rpt``
   * - sky130 reference: the bench on its netlist
     - passes as on IHP
     - every run passes on the synthesized netlist
     - release 1.1's reference
     - every run passes on the synthesized netlist
     - release 1.1's reference
     - every run passes on the synthesized netlist
     - reference sign-off ``gatesim``, synthesized netlist only
   * - Mutants caught, all modules and control logic
     - 85% and 70%
     - 96.7% and 95% (29 of 30, 19 of 20); sky130 reference 96.7% and 90%
     - 96.7% and 90% (29 of 30, 18 of 20, the level's own draw)
     - 96.7% and 95% (29 of 30, 19 of 20, the level's own draw); sky130 reference 96.7% and 95%
     - 96.7% and 95% (29 of 30, 19 of 20), release 1.1's bench
     - 96.7% and 95% (29 of 30, 19 of 20), no draw in the new logic; ``make eco2-bench-case`` catches
       5 of 5 faults of it; sky130 reference 96.7% and 90%
     - sign-off ``mutants``
   * - Coverage of lines and branches
     - 90%
     - 99.75% and 99.22%
     - 99.75% and 99.22%
     - 99.75% and 99.23%
     - 99.75% and 99.22%
     - 99.75% and 99.23%
     - sign-off ``coverage``
   * - The bench at 8 and 32 dies
     - every run passes
     - 24 of 24
     - 24 of 24 at 7.692 ns
     - 39 of 39 at 32, 16 and 8 dies, 13 runs each
     - release 1.1's RTL and bench
     - 12 runs and the sticky run pass at 8 and 32 dies, run by hand, not a make target
     - ``make eco1-bench-sizes``, ``make 130mhz-bench-sizes``, ``make d32-bench-sizes``
   * - Bench time, all twelve runs
     - under 40 s
     - run 26: 26.3 and 22.4 s at the IHP levels, 33.5 and 25.5 s at the sky130 levels; idle
       readings 27 to 39 s at the sky130 levels, and 44 s in run 17 beside other runs (open)
     - 26.5 s in run 24, 27.8 s in run 26
     - 35.4 s in run 31 (39.5 s in run 30); sky130 reference 38.7 s
     - 16.3 s in run 35
     - 15.8 s in run 39; sky130 reference 27.0 s
     - sign-off ``bench``
   * - CI time from a fresh clone
     - near 20 minutes
     - 16 minutes (954 s) on an idle machine, 22 of 22 steps, for commit 5561100 (935 s for
       bec0aba before the grade's steps)
     - (one CI for all releases)
     - 16 minutes (945 s) on an idle machine, 28 of 28 steps, for commit 46bb819; 981 s for
       bdbfe12 beside the clean checkout of run 31 and the extra DRC run
     - 16 minutes (953 s) on an idle machine, 28 of 28 steps, for commit 0ac7c4f
     - 19 minutes (1,145 s), 36 of 36 steps, for commit c1b3720, started beside the last five
       minutes of run 40; 1,376 s beside run 40's sign-off
     - ``.ci/run`` from a fresh clone, empty HOME

Items open in every release
===========================

* Releases 1.0, 1.1, 1.2, 1.4 and 1.5 have the three faults that releases 1.3.2, 1.6.2 and
  1.7.2 fix: a program's bus sequence can break into a read's bus hold, a die mapped after the
  reset sequence never takes work until the next core or PHY reset, and after a core reset the
  PHY's late words of cycles taken before it shift every later codeword of every read. Releases
  1.3.1, 1.6.1 and 1.7.1 have the third. None of them is rebuilt with the fixes. The interface
  document, section "Releases without the bug fixes", says what firmware sees.
* The sky130 reference of each release is OPEN by one ``tool:`` row in ``signoff/pending``: the
  sign-off command's ``gatesim`` check also simulates a final netlist, which a synthesis-only
  build never has. Every bench run passes on its synthesized netlist, which stands in. ``make
  signoff`` runs the reference with ``--only`` lock, design, bench, coverage, mutants, size,
  gatesim, goals, faults, frozen, rebuilt and levels, and ``--early`` on its netlist (sdc,
  constrained, exceptions). It leaves out the logic checks that compare a final netlist (equiv,
  rtl, structure, crossings), and the placement, routing, power, timing-on-parasitics and deck
  groups, because each of them reads a routed database, and the reference is never laid out. The
  row was tried again with sign-off 1.6d in runs 20, 26 and 30, and the check's answer was the
  same. Its pattern also covers the derivative's reference, ``nce_sky130_d32``.
* The kit's extra DRC rules run on one core, so sign-off leaves them out above 10,000 cells, as at
  a release. The drc check with them was run once on the metal fix's GDS (run 42), once on the
  spares' GDS (run 38), once on the derivative's (run 33), once on the grade's (run 25), once on
  the ECO's (run 19), and once on release 1.0's (run 15). A stricter reading of the kit's antenna
  deck, which counts only the diffusion that joins a net up to each layer, found nothing on
  release 1.1's GDS (run 22); it is a probe outside sign-off, not a project check.
* Two mutants survive in ``nce_die_ctx.v`` at every IHP level, and a third at the sky130 level,
  and no port, register or bus cycle can show any of them within the specification. A die's
  ``kind`` field that is not reset (line 555) is written by the reset sequence before any state
  that reads it. The ``S_UNINIT`` term of a die's start condition (line 306) is true whenever that
  condition can arise, because a PHY reset leaves every die in ``S_UNINIT`` or ``S_IDLE`` by the
  time the reset sequence may start. The sky130 SRAM wrapper's read enable with ``test_mode``
  stuck at 0 (``rtl/sky130/nce_sram_2p_256x32.v``, line 16) differs only while ``test_mode`` is
  high, which the interface excludes in functional operation. The testbench document gives the
  details.
* Bench time: the twelve runs start together, so their total depends on the machine's load. In
  run 17, beside other runs, the sky130 levels read 40 s (release 1.0) and 44 s (release 1.1),
  which sign-off notes as over its 40 s and passes. In runs 20 and 26 every level read under 40 s
  (22.4 to 35.2 s), and idle readings of the sky130 levels ranged from 27 to 39 s, which leaves
  little margin. The release 1.1 bench simulates 7% less time than release 1.0's, and going further
  would mean cutting cases.
* Cases that no bench run aims at: a PHY reset that falls in a suspend while ``ENABLE`` is clear,
  the whole firmware remap procedure, and an ``ENABLE`` write that takes effect in the cycle or
  two between the poll that finds a die suspended and the pick of its urgent read. A ``DIE_MAP``
  write to a die with work in flight is undefined and not checked by the engine. The testbench
  and design review documents give the details.
* The IR drop of the chip's grid down to the block's TopMetal1 straps is not known here. The
  block's figure assumes TopMetal2 stripes of each net at most 160 um apart over the block, as
  the integration notes state.
* The hand-off SPEF files of releases 1.0 to 1.3 at the slow and fast corners scale one nominal
  extraction by 1.11 and 0.89, because the extraction rules that the flow uses are nominal only.
  Sign-off scales the capacitance alone of its own extraction by 1.12 and 0.88 (see release
  1.4's item above).
* Sign-off times the cells with the flow platform's copy of their Liberty (revision 0.1.3) and the
  layout with the kit's (0.1.4), and extracts its slow corner at 1.12 times the nominal
  capacitance. The gap between the two views has no fixed sign: the layout's view read release
  1.0's worst path 0.16 ns slower than sign-off and release 1.1's die map write enable 0.186 ns
  faster, and on the 130 MHz grade's first routed layout sign-off read the same endpoints from
  0.083 ns faster to 0.435 ns slower than the layout (run 23). The grade's flow repairs setup with
  0.55 ns of margin.
* The sky130 reference's timing report is a synthesis-level figure without wires or buffering.
  Its reset recovery paths and two crossing bounds read far negative, all through one unbuffered
  reset net that a layout would buffer. The clocks' own paths meet 87.5 MHz.
* The DRC decks take the kit's SRAMs as black boxes and do not check density. No metal fill is
  drawn: the rows carry filler cells, and metal and active fill for density is left to the chip.
* Near copies in the RTL (the command and response FIFOs, the SRAM wrappers of each kit, and a
  find-first function in three units) were left as they are, since the RTL is frozen and joining
  them would need a new layout and sign-off for no change of function.
