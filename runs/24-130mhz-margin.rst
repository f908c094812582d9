======================================================
24: The 130 MHz grade with the setup margin, sign-off
======================================================

Run 24 repeats run 23's layout with setup repaired at a margin of 0.55 ns over the flow's own view,
in the clock tree and global route stages (commit 963f521), and runs the whole sign-off of
``nce_130mhz`` with ``--record``. It gave SIGNOFF PASS, 30 checks passed and four not applicable
(rebuilt, levels, faults, and record, whose figures it wrote). A second build of the same commit
in ``build/130mhz`` gave a final DEF equal byte for byte to the first, so the layout repeats.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 384 s
   PASS  ir           2 of 2 items passed, 791 s
   PASS  mutants      2 of 2 items passed, 998 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=13.863 period_ns=7.692 setup_slack_ns=0.53473 hold_slack_ns=0.056936 ...
   SIGNOFF PASS nce_130mhz: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
   * - Core setup, flow's view after global route (ns)
     - +0.468
     - +0.570
   * - Setup, sign-off (ns)
     - +0.095, ``u_die_ctx.flag_suspend[2]``
     - +0.535, the raw core reset's bound; +0.564 on ``core_clk``
   * - Hold, sign-off (ns)
     - +0.077
     - +0.057, ``u_pg_stage.u_macro_hi`` ``A_DIN[19]`` at the fast corner
   * - Gap, largest and smallest (ns)
     - +0.435, -0.083
     - +0.424, -0.090
   * - Cell area without fill (um2)
     - 
     - 686,262
   * - Overflow after global route (tracks)
     - 25
     - 25

With the margin the die contexts' flags went from +0.095 to above +0.9 ns in sign-off's view,
and the worst ``core_clk`` paths are now the read staging macros' read data. The gap was measured
again and is as large as before, now on the die contexts' clock gate enables (``make 130mhz-gap``).

Worst paths
===========

From ``make 130mhz-paths`` on the wires that sign-off extracted, with sign-off's cell views. Setup
at the fast corner and in the shift mode has several nanoseconds.

.. code-block:: text

   Mode func, corner slow
   setup core_clk u_rd_stage.u_macro_hi.u_macro/B_DOUT[12]  u_rd_stage.u_macro_hi.capture[12]/D   0.564   0
   setup phy_clk  phy_ready                                 u_phy_if.act_count[15]/D            5.778  22
   setup apb_clk  apb_psel                                  u_apb_bridge.u_hold_gate.u_cell/GATE 10.552  3
   hold core_clk  u_cmd_in.skid[37]/Q                       u_desc_queue.u_ram_high.u_macro/A_DIN[5] 0.261 3
   setup pick     u_die_ctx.flag_erase[0]/Q                 u_die_ctx.g_die[9].u_gate.u_cell/GATE 0.963 20
   setup urgent   u_die_ctx.g_die[7].state[3]/Q             u_die_ctx.flag_urgent_read[6]/D      1.115  14
   setup die map  u_apb_bridge.reg_wdata[2]/Q               u_regs.cfg_die_lun[10]/D             1.455  21

   Mode func, corner fast
   hold core_clk  u_pg_stage.beat[51]/Q                     u_pg_stage.u_macro_hi.u_macro/A_DIN[19] 0.057  2
   hold phy_clk   u_pg_stage.rd_bin[5]/Q                    u_pg_stage.u_macro_lo.u_macro/B_ADDR[5] 0.105  4
   hold apb_clk   apb_pwdata[19]                            u_apb_bridge.hold_wdata[19]/D        0.112  2

   Mode shift, corner fast
   hold core_clk  u_rd_stage.cw_credit_ok/Q                 u_rd_stage.credits[0]/SCD            0.103  0

The three paths that the plan named came out as below. The scheduler's pick to the sequencer's
row address is no longer among the worst.

.. list-table::
   :header-rows: 1

   * - Path
     - Plan's estimate (ns)
     - Sign-off's wires (ns)
   * - Die map write enable
     - -0.04
     - +1.455
   * - Pick loop (here into a die's clock gate enable)
     - +0.36
     - +0.963
   * - 512x32 read path
     - about +0.16
     - +0.564
   * - Raw core reset to its synchronizer
     - +0.54
     - +0.535

Read paths of the six SRAMs at the slow corner, with the clock arrival at each macro's read clock
pin and at the capturing register. The read staging pair's clock pins arrive 0.27 ns before the
tree's mean arrival at the registers (1.57 ns) and its capture registers 0.26 ns after it, as the
clock stage planned. Hold into the
capture registers keeps more than 2 ns at the fast corner.

.. code-block:: text

   macro                            check capture                                 macro_clk capture_clk  slack
   u_desc_queue.u_ram_high.u_macro  setup u_desc_queue.u_ram_high.capture[30]/D      1.630     1.644    1.436
   u_desc_queue.u_ram_low.u_macro   setup u_desc_queue.u_ram_low.capture[18]/D       1.588     1.628    1.249
   u_pg_stage.u_macro_hi.u_macro    setup u_pg_stage.u_macro_hi.capture[1]/D         1.091     1.093   11.597
   u_pg_stage.u_macro_lo.u_macro    setup u_pg_stage.u_macro_lo.capture[30]/D        1.108     1.098   11.064
   u_rd_stage.u_macro_hi.u_macro    setup u_rd_stage.u_macro_hi.capture[12]/D        1.302     1.825    0.564
   u_rd_stage.u_macro_lo.u_macro    setup u_rd_stage.u_macro_lo.capture[28]/D        1.295     1.830    0.577

The clock latency from each clock pin to the registers, earliest to latest, in ns. The spread of
``core_clk`` includes the read staging pair's planned offsets. Sign-off's port skew, the distance
of the port registers from the mean arrival, is 0.058 ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 5,350
     - 0.99 to 1.83
     - 0.63 to 1.18
     - 0.43 to 0.82
   * - ``phy_clk``
     - 682
     - 0.97 to 1.70
     - 0.62 to 1.10
     - 0.42 to 0.77
   * - ``apb_clk``
     - 90
     - 0.56 to 0.63
     - 0.35 to 0.40
     - 0.24 to 0.27

Power and IR drop
=================

The bench's workload at 7.692 ns draws 13.86 mW at the typical corner (release 1.1: 13.81 mW).
The plan had expected about 13% more. The workload takes 1.41 ms at either core clock, because
the PHY bus bounds its traffic, and its energy rose by 0.3% (19,525 against 19,457 nJ).
The static drop is 0.040% on ``VDD`` (0.48 mV) and 0.051% on ``VSS`` (0.61 mV), fed at the
crossings of TopMetal2 stripes every 160 um as for release 1.1, within the block's 0.5% share.

Other figures
=============

The bench passed all twelve runs at 7.692 ns in 26.5 s of simulation. Coverage is 99.75% of
lines and 99.22% of branches. The mutant check caught 29 of 30 over all modules and 18 of 20 in
control logic. The grade's level draws its own mutants, and two survived in control logic: the
``S_UNINIT`` term of ``nce_die_ctx.v`` line 306, a survivor of release 1.1 too, and a new one,
``slot_write`` stuck at 1 in the urgent slot of die 7 (line 621). The bench can't change in this
release, so the new survivor gets a directed test of its own (``make 130mhz-urgent-slot``).

The grade's placement, coloured by unit, is ``doc/placement_130mhz.png``, drawn by ``make
130mhz-picture`` (``flow/placement_picture.py``) from this run's final DEF.

.. image:: ../doc/placement_130mhz.png
   :width: 100%

What this run did not check: the kit's extra DRC rules, left out above 10,000 cells as at a
release (run 25 runs them on this GDS), and the clean checkout, which run 26 builds.
