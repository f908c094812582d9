======================
05: Tighter skew bound
======================

With a skew bound of 0.2 ns the tree builder spent the room on timing: the tree of ``core_clk``
had 215 ps of its own skew, and the registers of ``core_clk`` lay 390 ps apart by the timer. Setup
had over a nanosecond to spare, so that skew bought nothing. The bound is now 0.1 ns, which gave
a tree with 65 ps of its own skew, and more hold margin on extracted wires for a hundred more hold
cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound 0.2 ns (run 04)
     - Bound 0.1 ns
   * - Setup WNS, ``core_clk`` at func_slow
     - 1.158 ns
     - 1.099 ns
   * - Hold WNS, func_fast, extracted
     - 0.029 ns
     - 0.063 ns
   * - Hold cells added
     - 559
     - 671
   * - Cell area without fill
     - 685,872 um2
     - 691,118 um2

The hold margin after extraction still fell well short of the 0.1 ns that the repairs had left on
estimated wires. Sign-off was not run on this layout.
