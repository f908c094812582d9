==================================
01: Trees built below port buffers
==================================

The first tree put a strong buffer beside each clock port and built the trees on the nets behind
those buffers, named one by one. Named nets are the only ones that get a tree, so the 86 nets
behind the clock gates got none. Every gate drove its registers over one unbuffered net, and the
registers of ``core_clk`` ended up far apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trees on the named nets
     - Trees from the clock sources (run 02)
   * - Spread of ``core_clk`` at the registers, timed
     - 1,774 ps
     - 341 ps
   * - Largest clock slew at a register
     - 1,204 ps
     - 93 ps
   * - Clock nets slower than a pulse
     - 19, the worst 6.8 ns
     - 0

The run was stopped at the start of timing repair. The trees are now built from the clock sources,
so that the gated nets are balanced with the rest, and a buffer beside each port is put in ahead of
the finished tree. That buffer is common to every sink of its clock, so it adds latency and no
skew.

Nothing after the tree was run.
