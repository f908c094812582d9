=================================================
34: Spare cells, plan and first layouts
=================================================

Run 34 is the first set of spare cell layouts on release 1.1's final database (``build/eco1``,
DEF 9d6f7249...), each judged by sign-off's timing groups before a whole run. The stages take
under a minute, so each change below was a complete layout.

Count and places
================

The plan script's reach was tried at several values. The coverage is counted from each packed
cluster's mean, so the reach that the search uses has to leave room for the 10 um bins:

.. list-table::
   :header-rows: 1

   * - Search reach (um)
     - Clusters
     - Largest nearest (um)
     - Largest second nearest (um)
   * - 130, cluster places counted at their bin
     - 154
     - 138.8
     - 145.7
   * - 140, the same
     - 138
     - 149.4
     - 153.7
   * - 143
     - 143
     - 144.4
     - 148.7
   * - 146
     - 136
     - 149.4
     - 149.9
   * - 148
     - 133
     - 149.4
     - 153.9

Of the reaches tried, 146 um is the largest that met 150 um, and it gave the fewest clusters.
The free sites are those under fill, and the edit stage checks that a spare covers nothing else.
Its first version refused a spare whose fill had already gone for the spare beside it. Long free
runs were first counted at their middle, which hid the runs that a flop needs.

Clock and reset nets
====================

Release 1.1's free-running leaves have room for 16 loads in all, against 272 spare flops, so
each trial let the flops join other nets. The last column is sign-off's worst hold at any corner
and mode, and release 1.1's is +0.082 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock pin to its net (median / largest, um)
     - Sign-off timing
     - Hold (ns)
   * - A: nearest free-running net with room at any level
     - 60 / 295
     - slack FAIL: 44 hold misses, worst -0.353 ns at the descriptor queue SRAM's ``A_ADDR``,
       whose leaf (``clkbuf_leaf_208_core_clk``, a buf_1) took spare flops; clocks FAIL: 7
       spares on the ``phy_clk`` port's net, clock slew 268 ps at ``spare_99_flop0``
     - -0.353
   * - B: free-running nets two levels above the leaves at most, drivers of drive 4 or more
     - 396 / 2,605
     - not run, the stubs being far too long
     - 
   * - C: the nearest leaf with room, gated or free-running, no SRAM leaf; nets above the leaves
       at 60 um a level
     - 32 / 480
     - PASS
     - +0.060
   * - D: as C, 150 um a level and one spare on a net above the leaves
     - 40 / 711
     - PASS
     - +0.070

Trial C's cost comparison put its worst hold at ``u_phy_if.in_word[10]/D``, whose clock came 27 ps
later because ``clknet_6_1__f_phy_clk``, above its leaf, had taken several spares (17 to 58 fF).
Trial D keeps such nets to one spare and prefers a longer stub on a leaf, and went from +0.060 to
+0.070 ns. Its setup is +0.919 ns against release 1.1's +0.931. Trial D is the release candidate.

Tie nets
========

The tie nets were to stay in Metal1 and Metal2. Three ways were tried, the first two on trial A's
plan and the third on trial C's:

.. list-table::
   :header-rows: 1

   * - Way
     - Result
   * - Tie nets routed globally in a pass of their own with signal layers Metal1 to Metal2, before
       the clock and reset nets
     - 332 tracks over the adjusted capacity in that pass; the detailed router took Metal3 for
       468 tie nets, Metal4 for 62 and Metal5 for 5, and kept 9 in Metal1 and Metal2
   * - The same pass with Metal2 to Metal3
     - 471 in Metal3, 64 in Metal4, 3 in Metal5, 9 in Metal2
   * - Detailed routing with Metal1 as bottom and Metal2 as top layer, tie nets only
     - every net of the block was routed again within the two layers, 1,248,940 violations left
       after 50 s
   
The stage keeps the first way, and the release lists the target as missed. Holding every other
net as special wiring and routing the tie nets alone was not tried.

What was not checked here
=========================

These trials ran sign-off's timing, electrical, clock and constrained groups only. The whole
sign-off of trial D is run 35.
