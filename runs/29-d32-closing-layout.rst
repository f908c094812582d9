=============================================
29: The 32-die derivative, closing layout
=============================================

Run 29 closes run 28's two faults: the gap between the flow's view and sign-off's, and the track
of overflow that went on to detailed routing (commits 26af60b and b561a91).

Gap
===

Sign-off extracts with the same rules and via resistances as the flow, then scales capacitance by
1.12 at the slow corner and 0.88 at the fast one. On run 28 that factor was nearly all of the gap:

.. list-table::
   :header-rows: 1

   * - Comparison on every endpoint
     - Largest (ns)
     - Mean (ns)
   * - Run 28, flow's extraction against sign-off
     - 0.667
     - 0.446
   * - Run 28, sign-off's wires with the factor taken out
     - 0.102
     - 0.026
   * - Run 29, flow with the same factor against sign-off
     - 0.123
     - 0.046
   * - Run 29, flow without the factor against sign-off
     - 0.613
     - 0.341

The flow now reads its extracted wires with the factor of each corner (``wire_capacitance_scale``).
The placement and global route estimates can't take a factor for one corner here: a layer RC set
for one corner replaced it for every scene. Those estimates stay nominal, and setup is repaired
with a margin of 0.7 ns, which covers the 0.667 and 0.613 ns read above.

Overflow
========

The global route stage now stops when more tracks than ``route_overflow_limit`` (0 for the
derivative) are over the adjusted capacity, before its database is written, so detailed routing
can't start on it. It stopped the five layouts below that missed. The overflow of run 28 was
horizontal, in the context array's east half, where 704 of the 873 nets through the hot spot join
only unnamed logic cells. Padding the contexts' registers alone left it. One site of padding on
every cell cleared the horizontal overflow, and the last track moved to a vertical edge at
(1397, 720) um, just east of the program staging pair's halo. Keeping back 0.10 of Metal4 and a
12 um keep-out east of that halo cleared it. The two were not tried apart.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Placement WNS / TNS (ns)
     - Global route WNS (ns)
     - Overflow (tracks)
   * - Run 28
     - 
     - -0.538 / -1.777
     - +0.910
     - 1
   * - A
     - Factor, margin, gate, contexts' registers padded
     - -0.437 / -0.437
     - +0.890
     - 2, stopped
   * - A2
     - A with the route adjustments given to the placer
     - +0.519 / 0
     - 
     - 9, stopped
   * - B
     - A with a box of the sequencer's registers
     - +0.306 / 0
     - +0.921
     - 12, stopped
   * - C
     - Every cell padded
     - -0.030 / -0.239
     - 
     - 1, stopped
   * - D
     - C with Metal4 kept back 0.10
     - 
     - 
     - 1, stopped
   * - E, run 29
     - D with the keep-out
     - 
     - +0.936
     - 0

Layout B put the sequencer's 250 registers alone in a box at 50% density south of the
scheduler's, as the plan places them. Their fan-in, the row multiplexers over the 32 contexts,
stayed spread through the array, and every one of those nets ran to the small box: 11 congested
places at placement against 1, 12 tracks of overflow against 2, and the pick loop at -0.401 ns
at placement against +0.593. It is not kept.

A third placement, F, was tried on layout E in a separate checkout and judged at global route.
The sequencer's registers fall into three groups: 65 completion registers in the west, each
driving 16 registers of the completion unit, 24 tag registers near x = 2,000 um, and about 150
control registers (row addresses, step, mode, die walk) in the east. The die walk reads the die
map's 160 registers through about 1,500 cells beside the register file's box, and the scan
chains, stitched from the stitch stage's placement, tie each register to its neighbours there.
F moved the register file's box from the east end to the south-east corner, east of the south
macro row, so that the die walk, and the sequencer with it, would come west. The die walk moved
100 to 200 um west, but the contexts spread east into the room the box left and the control
registers followed them:

.. list-table::
   :header-rows: 1

   * - Figure
     - E
     - F
   * - Congested places at placement
     - 0
     - 18
   * - Overflow after global route (tracks)
     - 0
     - 7, stopped
   * - Pick loop, placement / global route (ns)
     - +0.568 / +0.952
     - +0.444 / +1.003
   * - Pick to row, placement / global route (ns)
     - +0.552 / +0.983
     - +0.489 / +0.842
   * - Die map enable, placement / global route (ns)
     - +1.743 / +2.230
     - +0.594 / +1.581
   * - Sequencer registers, median distance from the scheduler's box (um)
     - 624
     - 695
   * - Sequencer registers within 150 um of the box
     - 13
     - 28

F is not kept either. The global placer here starts from given positions only when more than half
of the cells are placed, so seeding the sequencer's registers beside the scheduler would be
ignored. Stitching the scan chains again after the real placement was not tried.

Result
======

Layout E routed with no violation and no antenna net, and the final report lists no fault. It has
66,305 cells without fill, at 56.1% utilization. The placed and final netlists are proved equal to
the derivative's RTL (``make d32-equiv``), and the feed points did not change.

.. code-block:: text

   signoff run signoff/nce_d32.toml --only slack,electrical,ir,power
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   figures: ... setup_slack_ns=0.339 hold_slack_ns=0.088 ir_drop_pct=0.109 power_mw=16.55

The IR and power figures come from a rerun of those two checks once the bench patch was in the
tree; their first try ran the 16-die bench, whose workload failed on the derivative's chip
enables.

.. list-table::
   :header-rows: 1

   * - Path on sign-off's wires, slow corner
     - Run 28 (ns)
     - Run 29 (ns)
   * - Pick loop
     - +1.085
     - +0.680
   * - Urgent flags
     - +0.780
     - +0.974
   * - Pick to the sequencer's row address
     - +0.837
     - +0.367
   * - Die map write enable
     - +1.673
     - +1.713
   * - Queue reads, high / low
     - +0.969 / +0.932
     - +1.008 / +0.842
   * - Read staging reads, high / low
     - +0.904 / +0.960
     - +0.906 / +1.026

Sign-off's worst path is now the sequencer's row address (``u_seq.writing`` to
``u_seq.row_first[4]``, +0.337 ns, 23 cells). Padding stretched the array, and the sequencer sits
in two clusters, neither of them beside the scheduler. A full sign-off ran on this layout before
the bench patch was in the tree: every layout, logic and timing check passed, and the bench,
coverage, mutant, gate simulation, power, goal and record checks failed on the 16-die bench. Run
30 is the full sign-off with the bench.
