=============================
08: Hold repair after routing
=============================

A new stage after detailed routing reads the routed database with the extracted parasitics of
its wires, repairs hold in both modes at both corners, routes the changed nets again and only
then fills the rows. The routing stage writes its database before it extracts, since extraction
drops the router's patches, and passes the parasitics on as a SPEF file.

The margin for this repair was first the 0.1 ns of the earlier repairs. Only 16 ends were under
it, but the repair lifted every end near it as well and added 1,230 cells. At 0.05 ns, one end was
under it, and the repair added 140 cells and left every end at 0.099 ns or more. Sign-off's
lighter wires at the fast corner took 29 ps off the worst SRAM input in run 04, so 0.05 ns on
extracted wires covers them.

.. list-table::
   :header-rows: 1

   * - Figure
     - No repair after routing (run 06b)
     - Margin 0.1 ns
     - Margin 0.05 ns
   * - Hold WNS at func_fast, extracted
     - 0.045 ns
     - 0.126 ns
     - 0.099 ns
   * - Hold WNS at func_typ, extracted
     - 0.075 ns
     - 0.199 ns
     - 0.157 ns
   * - Setup WNS at func_slow, extracted
     - 1.081 ns
     - 1.082 ns
     - 1.080 ns
   * - Hold cells added, all stages
     - 468
     - 1,698
     - 608
   * - Cell area without fill
     - 691,297 um2
     - 700,289 um2
     - 692,315 um2
   * - Router violations after the second route
     - 
     - 0
     - 0

The layout with a margin of 0.05 ns (08b) is the one kept, and the one with 0.1 ns is 08a. In
both, only the nets that the repair changed were routed again, and the router's check found
nothing afterwards.
