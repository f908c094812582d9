=======================================================
43: The low-power base revision, trials and two layouts
=======================================================

Run 43 built release 1.6 (level ``nce_lp``) on release 1.1's outline. Each layout took three to
five minutes from synthesis to GDS at 8 threads, so the measures were judged on sign-off's own
power run (``--only parasitics,power,slack,clocks``, about six minutes) of routed trials rather
than at placement, which has no activity to weigh them by. The trials had no spares yet and ran
on the power patch as it stood at the time. Every trial's ``workload_ns`` was release 1.5's,
1,409,328.7 ns.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Power patch
     - Tree
     - Recovery margin
     - power_mw
     - clock_power_mw
     - Setup (ns)
     - Clock slew (ps)
   * - Release 1.5
     - none
     - release 1.5's
     - none
     - 14.02
     - 5.66
     - +0.902
     - 147
   * - a
     - register file only
     - stock buffer list
     - 0.45
     - 10.67
     - 4.60
     - +0.319
     - 82
   * - A
     - register file only
     - ``sg13g2_buf_2`` to ``_8``
     - 0.45
     - 10.16
     - 4.08
     - +0.271
     - 66
   * - C
     - register file only
     - as A, aim 0.18 ns
     - 0.45
     - 10.17
     - 4.09
     - +0.328
     - 98
   * - b
     - all 49 gates
     - as C
     - 0.45
     - 7.78
     - 3.24
     - +0.094
     - 109

The register file's gates alone took 3.4 mW off, and the stock tree's ``sg13g2_buf_16`` trunk
another 0.5 mW once the buffer list stopped at ``sg13g2_buf_8``. The slew aim moved the figure
by 0.01 mW, so it was set for the tree's margin (LP-7): 0.22 ns at the slow corner reads about
135 ps at typical.

Trial b's setup slack of +0.094 ns came from the power recovery stage, not from the gates. Its
worst path runs from the scheduler's ``pick_die`` registers, now behind ``u_sched.u_pick_gate``,
to the sequencer's ``row_first``, and four inverters that recovery had sized down to
``sg13g2_inv_1`` carried 63 to 101 fF each (0.65 to 0.78 ns apiece). Recovery had left 0.59 ns
on the flow's extracted view with a margin of 0.45 ns, and sign-off read 0.094 ns. The margin
became 0.6 ns, the grade's measured gap of 0.435 ns and 0.165 ns for the ECO stage. Recovery
itself is worth little here, since logic and repair buffers draw 0.2 mW in all.

Gate enables on the built tree
==============================

``make lp-gate-report`` reads every clock gate's enable slack, and the worst slack of the paths
from and to its registers, on the tree stage's database with propagated clocks (LP-4). On the
final candidate's tree the lowest of each were:

.. code-block:: text

   enable_ns  gate                                              sinks   from_ns     to_ns
       1.267  u_die_ctx.g_die\[2\].u_gate.u_cell                  154     1.922     3.699
       1.512  u_cmd_in.u_skid_gate.u_cell                          66     1.267     3.289
       3.039  u_sched.u_pick_gate.u_cell                            8     1.414     5.067

Every new gate, those on the pick and the sequencer included, keeps more than the 0.435 ns gap
on all three figures, so all 49 were kept. The lowest enables are release 1.5's die context
gates.

Layouts with spares
===================

The first layout with spares stopped in the tree stage: ``no clock net and reset net with room
for spare_5_flop0``. Synthesis had built the test-mode reset bypass with the synchronized reset
on A1 and an inverted ``test_mode`` as select, which release 1.4's reset reader does not follow,
so it found no reset net at all. The reader now takes both forms. A flop with no gate's
registers within 150 um was also moved to a free-running clock, so that no gate's tree stretches
across the core.

That layout passed every sign-off check but ``record`` (8.55 mW, setup +0.340 ns, hold +0.094
ns). A reading of the spare stages then found gated spare flops up to 234 um from their gate's
registers (LPR-3): the reach limit had applied only when every gate was out of reach. With each
gate beyond 150 um left out, the candidate was laid out again and signed off with
``--record``:

.. code-block:: text

   SIGNOFF PASS nce_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=8.6485 setup_slack_ns=0.22927 hold_slack_ns=0.083301
   survivor 112 (control): nce_die_ctx.v:544: u_die_ctx.g_die[0].pair stuck at 0 in '~pair'

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6 candidate
   * - power_mw
     - 14.02
     - 8.65
   * - workload_energy_nj
     - 19,763
     - 12,189
   * - clock_power_mw, sequential_power_mw
     - 5.66, 7.99
     - 3.40, 4.88
   * - Setup, hold (ns)
     - +0.902, +0.085
     - +0.229, +0.083
   * - Clock slew (ps), skew (ns)
     - 147, 0.477
     - 139, 0.242
   * - IR drop
     - 0.044%
     - 0.031%
   * - Spares: clusters, free-running flops
     - 135, 34
     - 162, 164 (135 on ``core_clk``)

The final DEF is f491fbd6.... Its spare check gives 145.3 um to the second-nearest cluster from a
logic cell, 143.5 um from a port pin, 18.9 um from a spare to its cluster's mean and 145.6 um from
a core-domain cell to a free-running core spare flop. The port trace of the workload on the final
netlist equals release 1.5's RTL trace, and every own check and failing case passed. ``make
handoff-lp`` wrote the views with 0 faults, its SPEF equals sign-off's on all 39,002 nets at the
three corners, and its LEF has 0 differences from release 1.1's in 408 pins and 492 shapes.

What did not meet its aim
=========================

- Control mutants: 18 of 20 against release 1.5's 19 of 20. The new survivor is in
  ``nce_die_ctx``, which the power patch leaves as it is, and was drawn because the changed RTL
  changed the draw.
- Spare flop resets run up to 1,531 um (LPR-1), because near the west edge every reset net that
  drives only resets already has 8 loads.
- 164 spare flops run free, where the core rule needs 92 (LPR-2). They cost 0.72 mW.
