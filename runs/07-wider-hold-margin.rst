====================================
07: Hold margin of 0.15 ns, not kept
====================================

A hold margin of 0.15 ns in place of 0.1 ns at the tree and at global route gave 0.102 ns on
extracted wires at the fast corner, which would have covered the gap. The wider margin padded
every end under 0.15 ns, though, and most of them were flop to flop paths that never came near
failing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 0.1 ns (run 06b)
     - Margin 0.15 ns
   * - Hold WNS at func_fast, extracted
     - 0.045 ns
     - 0.102 ns
   * - Hold cells added
     - 468
     - 1,843
   * - Cell area without fill
     - 691,297 um2
     - 703,325 um2
   * - Overflow past the adjusted capacity
     - 0
     - 1 track

The margin stays at 0.1 ns, and the SRAM inputs are mended after routing instead (run 08).
