======================================
11: Sign-off from a clean checkout
======================================

``make signoff`` had never been run whole. Run 11 ran it once from a fresh clone of commit 8815602,
with an empty build folder, 8 layout threads and ``SIGNOFF_CORES=8``. The commit differs from
run 10's by the die-area goal in the locked limits, bench cases and make targets, and the layout
gave the same figures as run 10. The whole run took 36 minutes, of which the block's sign-off
took 24.

.. code-block:: text

   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   figures: ... setup_slack_ns=1.0392 hold_slack_ns=0.082312 ... power_mw=13.8 ...
   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults

   OPEN  gatesim      11 of 12 items passed, 241 s
           error final/build: the configuration has no files.odb ... [open: tool: ...]
   SIGNOFF PARTIAL nce_sky130 (not signed off): 6 passed; open: gatesim; not run: equiv, ...
   SIGNOFF PARTIAL nce_sky130 (not signed off): 4 passed; not applicable: placement; ...

The reference passed lock, design, size, bench, coverage and mutants, and its early run (sdc,
constrained, exceptions). A run with ``--only`` or ``--early`` ends PARTIAL by design. Its one open
item is the ``tool:`` row in ``signoff/pending``, tried again here with the same result.

The own checks all passed, and each of their failing cases failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets
     - passed; 10 chains, 6,102 flops, longest 674
   * - Scan shift through every chain
     - passed, 10 chains
   * - No unknown control output after reset, RTL and final netlist
     - passed, 25,849 samples of 11 outputs each
   * - Hand-off views
     - written and checked, 0 faults

Worst paths
===========

``make paths`` read the final database with sign-off's extracted wires and cell views, one
corner in each session. Slack is in ns and depth counts the cells on the data path. Reset recovery
and the crossing bounds have path groups of their own in sign-off's reports: at the slow corner
their worst setup slack is +3.143 ns (``u_core_reset_sync.release_n`` to the recovery pin of
``u_regs.cfg_die_ce[26]``) and +1.544 ns (``core_rst_n`` to ``u_core_reset_sync.release_n``).

.. list-table:: Functional mode
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - Depth
   * - Setup, ``core_clk``, slow
     - ``u_sched.pick_die[0]``
     - ``u_seq.row_first[6]``
     - 1.039
     - 16
   * - Setup, ``phy_clk``, slow
     - ``phy_ready``
     - ``u_phy_if.act_count[15]``
     - 5.973
     - 26
   * - Setup, ``apb_clk``, slow
     - ``apb_psel``
     - ``u_apb_bridge.grace[2]``
     - 10.236
     - 6
   * - Setup, pick loop, slow
     - ``u_die_ctx.flag_suspend[8]``
     - ``u_die_ctx.g_die[12].kind[1]``
     - 1.362
     - 19
   * - Hold, fast
     - ``phy_dq_in[10]``
     - ``u_phy_if.in_word[10]``
     - 0.082
     - 1

.. list-table:: Scan shift mode, 40 ns on every clock
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - Depth
   * - Setup, ``core_clk``, slow
     - ``ecc_enc_valid``
     - ``u_pg_stage.dropping``
     - 25.316
     - 4
   * - Setup, ``phy_clk``, slow
     - ``phy_ready``
     - ``u_phy_if.act_count[15]``
     - 23.373
     - 26
   * - Setup, ``apb_clk``, slow
     - ``core_rst_n``
     - ``u_core_up_apb_sync.stage[0]``
     - 23.476
     - 16
   * - Hold, fast
     - ``phy_dq_in[10]``
     - ``u_phy_if.in_word[10]``
     - 0.082
     - 1

The pick loop runs from the eligibility flags and each class's last pick through the compare
tree into the die contexts. It closes with 1.362 ns to spare through 19 cells, so it is not the
worst path of the block. The worst is the sequencer's row address, taken from the registered
pick one cycle later, whose 16 cells include a NAND4 that drives 79 fF with a 1.43 ns slew.

Sign-off times the cells with the flow platform's copy of their Liberty (revision 0.1.3), while
the layout uses the kit's own (revision 0.1.4), whose pin capacitances are a few percent higher.
On this run's worst path the layout's view read 0.16 ns less slack than sign-off's. The gap has
no fixed sign: on release 1.1's database the layout's view read the die map write enable 0.186 ns
faster than sign-off, and on the 130 MHz grade's first routed layout the gap ran from 0.083 ns
one way to 0.435 ns the other over the same endpoints (run 23). The path report follows sign-off's
views.

What this run did not check: the kit's extra DRC rules, left out above 10,000 cells as at a
release, and the ``tool:`` row of the reference.
