==========================================================================
23: The 130 MHz grade's first layout, and the gap between the two views
==========================================================================

Run 23 is the first layout of the 130 MHz grade, ``make 130mhz-gds`` with the stages that commit
963f521 holds, but before the setup margin was added to its settings and to the repair in the
clock tree and global route stages. It was judged by sign-off's timing groups alone (``--only
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions``). The whole layout, from
synthesis to GDS, takes about two and a half minutes on 8 threads.

Synthesis of the patched RTL against 7.692 ns at effort high gave fewer cells than release 1.1's
synthesis at 8.695 ns, mostly fewer buffers. Effort medium gave 31,882 cells at the same estimated
slack.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1, 8.695 ns
     - Grade, 7.692 ns
   * - Flops
     - 6,102
     - 6,102
   * - Clock gates
     - 86
     - 86
   * - Buffers and inverters
     - 6,181
     - 4,684
   * - Other logic
     - 19,433
     - 20,166
   * - Ties and SRAMs
     - 8
     - 8
   * - Total
     - 31,810
     - 31,046

The floorplan read release 1.1's outline, rows, tracks, SRAM places, pins and blockages from its
final DEF, and the grid stage rebuilt the 43 straps of each net at the pitch (75.6 um) and offset
(18.9 um) found there. The starting utilization is 52.9%, against release 1.0's 53.2%.

Before the tree the paths were read as the plan asked. The scheduler's pick to the sequencer's
row address kept +0.77 ns in the flow's view of the routed layout, well above the worst path, so
the timing-driven placement was left to place the scheduler, die contexts and sequencer, and no
region was set. The read staging macros' read paths were the worst after the tree, at +0.103
and +0.120 ns on estimated wires, with the macros' clock pins at 1.54 ns and their capture
registers at 1.57 ns. The clock stage's read plan then moved each macro's clock pin two levels up
the tree and put two buffers behind each capture gate:

.. code-block:: text

   CTS read plan u_rd_stage.u_macro_hi.u_macro: clock pin 1.526 to 1.198 ns (2 levels up),
       captures 1.737 ns (2 delays), read slack 0.127 to 0.570 ns, next stage 5.196 ns
   CTS read plan u_rd_stage.u_macro_lo.u_macro: clock pin 1.538 to 1.199 ns (2 levels up),
       captures 1.744 ns (2 delays), read slack 0.105 to 0.574 ns, next stage 5.379 ns

Global routing left 25 tracks over the adjusted capacity, on 33 gcell edges that all have free
tracks, the tightest at (2217.6, 417.6) um in the sequencer's row address bus at 107% of what
detailed routing can fill (release 1.0: 1 track). Detailed routing ended with no violation. The
flow's final report read core setup +0.461 ns and hold +0.105 ns. Every timing group of sign-off
passed, with setup +0.095 ns and hold +0.077 ns.

Gap between the views
=====================

``make 130mhz-gap`` times every register endpoint at the slow corner twice: once in the flow's
view (the kit's Liberty, the flow's own extraction), and once in sign-off's (the platform's
Liberty and the wires that sign-off extracted for its slow corner). The latter gives sign-off's
worst path to the picosecond. On the 248 endpoints with less than 1 ns in sign-off's view:

.. code-block:: text

   largest gap 0.435 ns, smallest -0.083 ns, mean 0.118 ns
   worst flow slack 0.474 ns, worst sign-off slack 0.095 ns

   clock     endpoint                                                     flow  signoff     gap
   core_clk  u_die_ctx.flag_suspend[2]$_DFF_PP0_/D                       0.530    0.095   0.435
   core_clk  u_die_ctx.flag_suspend[7]$_DFF_PP0_/D                       0.511    0.102   0.410
   core_clk  u_die_ctx.flag_suspend[10]$_DFF_PP0_/D                      0.510    0.111   0.399
   ...
   core_clk  u_die_ctx.g_die[4].state[0]$_DFFE_PP0P_/D                   0.690    0.773  -0.083

The gap has no fixed sign, and it is largest on the die contexts' flags. Their paths run from one
die's state across the die context array with small gates on long wires: in sign-off's view a
``sg13g2_nor3_1`` drives 68 fF with a 1.34 ns slew and a ``sg13g2_o21ai_1`` 62 fF, and sign-off
extracts its slow corner at 1.12 times the nominal capacitance and uses the older Liberty, whose
delays grow faster with load. The flow's repair sees these stages as fast and leaves them small.

The flow therefore repairs setup with a margin of 0.55 ns (``setup_margin`` in
``grade/settings.tcl``), the largest gap and about 0.1 ns for the gap's movement from one layout
to the next, in the clock tree and global route stages. Run 24 is that layout. The margin is
applied on estimated wires, so it does not make every endpoint's sign-off slack 0.55 ns less its
gap, and run 24 measures the gap again.

The review's port paths (GR-1) came out well above the plan's figure in sign-off's view:
``scan_out[1]`` +0.744 ns and ``cpl_ready`` to ``u_cpl.count_erase`` +0.819 ns.

What this run did not check: every group but the timing ones, which run 24 ran on the next layout.
