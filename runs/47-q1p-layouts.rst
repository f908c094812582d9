======================================================================
47: The single-port queue derivative, first layouts and the timing gap
======================================================================

Run 47 built release 1.7 (level ``nce_q1p``) on the outline that its synthesis gives at 53%, in
five layouts. A layout took under two minutes from the floorplan to GDS at 8 threads, and a full sign-off about
eleven minutes at ``-j 8``, so each fix below went through a whole sign-off.

Queue patch
===========

The first patch gave the single-port macro's port to the queue write and let a prefetch read only
in a cycle with no write. Sign-off's bench failed one run of 17:

.. code-block:: text

   fail run/test=reject: BENCH FAIL, after: [605357.1 ns] ERROR bench: urgent reads behind a full
   queue: descriptor 20 of die 0 not rejected with 18 queued and none issued

A trace of the queue showed the cause. The run sends 19 descriptors to die 0 one per cycle.
Release 1.6 reads die 0's first entry in the cycle after its write and the second three cycles
later, both while the writes go on, so the two head slots fill first and 18 descriptors fit. With
the writes first, nothing was read during the run, the queue filled with the 16th descriptor, the
17th was rejected, and the 20th found room once a read had gone. A second patch passed a write
straight on to a die with an empty queue. It passed the reject run but failed the races run
(``urgent read as an erase pair forms lost its timing``), because the second erase of a pair then
reached the head two cycles earlier than in release 1.6 and the urgent read always came second.
The patch that stands keeps the last three writes in flops and serves a prefetch from them when
one of them wrote its entry, in the cycle that release 1.6 would have read it. Every bench run
passes on the RTL at 8, 16 and 32 dies (36 of 36), and the workload and multiplane traces are
cycle for cycle release 1.6's. The flops and muxes add about 13,000 um2 and take the core from 208
to 209 rows.

Layouts
=======

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Sign-off
     - Setup (ns)
     - Hold (ns)
     - power_mw
     - Clock power (mW)
     - Tree cells
   * - A
     - Trial without spares, first patch, release 1.6's flow settings
     - slack, electrical and clocks only: electrical failed
     - +0.722
     - +0.091
     - 
     - 
     - 1,250
   * - B
     - Spares with reset buffers, last patch, wires timed at sign-off's factors
     - FAIL: electrical
     - +1.024
     - +0.093
     - 7.970
     - 2.787
     - 
   * - C
     - B, with a repair pass at placement on the nets that case analysis holds constant
     - PASS
     - +0.279
     - +0.105
     - 8.795
     - 3.597
     - 1,438
   * - D
     - B, with that pass in the hold stage on the extracted wires
     - PASS, with ``--record``
     - +0.983
     - +0.094
     - 7.974
     - 2.789
     - 1,244
   * - E
     - D, with a read from the last writes also gated by a candidate (review finding R7-4)
     - FAIL: parasitics
     - 
     - 
     - 
     - 
     - 
   * - D with recovery
     - D, with release 1.6's power recovery stage at a margin of 0.25 ns
     - power and slack only
     - +0.488
     - +0.094
     - 7.974
     - 2.790
     - 1,244

Layouts A and B failed the same check on the same net:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst _36402_/S 3.288 ns (at most 2.507),
   _26933_/A 3.277 ns (at most 2.507)

The net is the inverse of ``test_mode``, driven by one ``sg13g2_inv_1`` near the east pin at
(3,150, 459) um and running to the reset bypass of the PHY domain at the west edge. The flow's
timer gives a net under case analysis no slew, and the placement estimate gave it no wire at all,
so no repair saw it. Layout C lifted the case analysis for a second repair pass at placement. That
mended the net but moved the placement enough for the tree to grow from 1,244 to 1,438 cells and
the clock power by 0.81 mW. Layout D runs the pass in the hold stage on the extracted wires
instead, where it sized 3 cells and put 12 buffers on 8 nets, and leaves placement and the tree as
they were.

Layout E changed one gate term of the queue, which moved the whole layout, and sign-off failed
its extraction:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 39344 loaded nets have no or partial parasitics (unrouted or open?):
   spare_89_zero0

The net is a spare cluster's tie net of nine pins. The flow's extraction of the database joins all
nine, and so does the router's check, but an extraction of the written DEF, in sign-off and in
OpenROAD alike, splits the two spare flops' four pins from the tie cell. Routing the net again gave
the same wires and the same split. The finding's gain is a few wasted clocks of two forward
registers, so the term was left out and layout D, which it rebuilds byte for byte (final DEF
3de636d5), stands. Why the DEF splits the net was not found. ``make q1p-def-check`` now reads the
final DEF back in OpenROAD, extracts it and requires every signal net's pins in one piece. It
fails on layout E's DEF with ``FAIL net spare_89_zero0: 9 pins in 2 parts``, the net that sign-off
named, and passes on layout D.

Power recovery saved 0.0002 mW on layout D and gave away 0.495 ns of setup, so the stage is left
out and the hold stage starts from the routed database (``routed_stage 9_route``).

The flow's view of timing
=========================

Release 1.6's flow read endpoints up to 0.435 ns faster than sign-off. On layout A the gap was
0.575 ns. The flow's own extraction and sign-off's use the same rules file, and ``grade/gap.tcl``
times both with the same constraints and derates, so four views split the cause:

.. list-table::
   :header-rows: 1

   * - View on layout A
     - Liberty
     - Wires
     - Largest gap to sign-off (ns)
   * - Flow
     - kit cells, 0.1.4
     - flow's extraction at the rules' values
     - 0.575
   * - Flow with sign-off's Liberty
     - flow platform's cells, 0.1.3, as sign-off reads
     - flow's extraction at the rules' values
     - 0.668
   * - Flow, scaled
     - kit cells, 0.1.4
     - flow's extraction with 1.12 times the capacitance
     - 0.042
   * - Sign-off
     - flow platform's cells
     - sign-off's SPEF
     - 

Sign-off's SPEF carries ``*C_UNIT 1.12 PF`` at the slow corner and 0.88 at the fast one, so it
takes the rules' capacitance times those factors, and the flow took them at 1. The cell libraries
differ too, but the kit's newer one is the slower, by about 0.1 ns on these paths, so it stays in
the flow. Release 1.7's settings give ``wire_capacitance_scale {slow 1.12 fast 0.88}``, which the
routed stages apply to their extracted wires, and a setup margin of 0.05 ns for what is left. On
the signed-off layout D (``make q1p-gap``, 819 endpoints under 2 ns at sign-off), the scaled view
is never faster than sign-off's (largest gap -0.003 ns, mean -0.211 ns), and the unscaled view is
up to 0.354 ns faster.

Floorplan
=========

The floorplan stage printed:

.. code-block:: text

   FLOORPLAN cells 30541 (6282 flops at scan size), 623274 um2
   FLOORPLAN macros 5, 695781 um2
   FLOORPLAN core (623274 + 695781) / 0.53 = 2488782 um2
   FLOORPLAN height sqrt(2488782 / 4.0) = 788.8 um, 209 rows of 3.78 um = 790.02 um
   FLOORPLAN die 3169.92 x 797.58 um, core 3160.32 x 790.02 um at (4.80, 3.78)

Placement had 3 congested places and global routing left 4 tracks over the adjusted capacity on
4 gcell edges, all with free tracks, at (2,326, 331 to 367) um in the die context array. The west
channel, 350.48 um high, and the staging and descriptor paths showed no congestion, so the
macros and the channel's blockages stayed as the rules place them. The placement picture
(``doc/layout_q1p.png``) has the queue's logic over the west end of its macro, beside the program
staging row, and the contexts and scheduler above the rest of it.

Paths on sign-off's wires
=========================

From ``make q1p-paths`` on layout D, slow corner, functional mode:

.. code-block:: text

   setup core_clk u_cmd_in.skid[50]$_DFF_P_/Q           u_die_ctx.g_die[13].u_gate.u_cell/GATE   0.983
   setup pick     u_die_ctx.flag_first_codeword[1]$_DFF_PP0_/Q u_die_ctx.g_die[8].u_gate.u_cell/GATE 1.283
   queue intake     setup u_cmd_in.skid[50]$_DFF_P_/Q     u_desc_queue.u_ram.u_macro/A_WEN       3.405
   queue address    setup u_cmd_in.skid[50]$_DFF_P_/Q     u_desc_queue.u_ram.u_macro/A_MEN       3.454
   queue read       setup u_desc_queue.u_ram.u_macro/A_DOUT[61] u_desc_queue.u_ram.capture[61]$_DFF_P_/D 2.305
   recent writes    setup u_desc_queue.forward2[3]$_DFF_P_/Q u_die_ctx.g_die[8].head0[3]$_DFFE_PP_/D 4.272
   read staging     setup u_rd_stage.u_macro_hi.u_macro/B_DOUT[1] u_rd_stage.u_macro_hi.capture[1]$_DFF_P_/D 1.224
   staging writes   setup u_pg_stage.beat[35]$_DFF_P_/Q  u_pg_stage.u_macro_hi.u_macro/A_DIN[3]  6.299

The worst path is a context's clock gate enable behind the intake, as in release 1.6. The pick
loop keeps 1.283 ns, the queue's read 2.305 ns and the read staging buffer's read 1.224 ns.

Not checked
===========

Layout A and the recovery variant ran only the sign-off groups named. The tree's sensitivity
that layout C showed (194 cells and 0.81 mW from a small change of placement) was not looked
into further.
