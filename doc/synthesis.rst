Synthesis
=========

The engine is synthesized flat from ``rtl/files.f`` and one kit's wrappers,
at the slow corner of each kit: IHP SG13G2 at 1.08 V and 125 C against
``constraints/nce_func.sdc``, and the sky130 reference at ss, 1.60 V and
100 C against ``constraints/nce_sky130_func.sdc``. Registers keep their RTL
names, and their polarity wherever the library allows it (a register that
resets to 1 is stored inverted on IHP, whose flops have only a clear pin).
Flops come out as plain flops, since scan flops are swapped in after the
floorplan, and the clock gates that the RTL instantiates stay as they are.
The sky130 reference is not laid out and gets no scan chains, so it is timed
in the functional mode alone, with its test inputs held at 0. The tools and
their settings are described in ``tools/README.rst``.

First synthesis
---------------

The counts below come from the first synthesis of the complete RTL at
``NUM_DIES`` = 16. Macros are counted at their LEF outlines, which equal their
Liberty areas.

.. list-table:: Cells by class, ``NUM_DIES`` = 16
   :header-rows: 1

   * - Class
     - IHP cells
     - IHP area (um2)
     - sky130 cells
     - sky130 area (um2)
   * - Flops
     - 6,102
     - 298,930
     - 6,102
     - 152,217
   * - Clock gates
     - 86
     - 2,653
     - 86
     - 1,614
   * - Buffers and inverters
     - 7,289
     - 47,336
     - 1,872
     - 7,507
   * - Ties
     - 2
     - 15
     - 2
     - 8
   * - Other logic
     - 18,865
     - 186,767
     - 15,842
     - 101,256
   * - Latches
     - 0
     - 0
     - 0
     - 0
   * - SRAM macros
     - 6
     - 795,134
     - 6
     - 1,519,579
   * - Total
     - 32,350
     - 1,330,834
     - 23,910
     - 1,782,181

On IHP every flop is an ``sg13g2_dfrbpq_1``. Of the 7,289 buffers and
inverters, 5,497 are inverters that the mapper chose as logic. Tie cells are
shared at this stage (one high, one low, behind buffers). The layout gives
each tied pin its own tie cell, so their count grows by about the 1,500 macro
inputs and the reset pins of reset-less flops that the plan lists. Neither
netlist has a latch or a cell outside its libraries, and both hold the six
SRAMs.

By the synthesis estimate of the layout (wires, clock tree and port buffers),
the IHP netlist meets 8.695 ns with 3 ps to spare. The latest path runs from
the command skid register (``u_cmd_in.skid``) through the die decode to the
enable of a die context clock gate, through 24 gates. The sky130 netlist meets
11.428 ns with 0.03 ns to spare. The plain timing report, with ideal clocks,
wires by fan-out and nothing buffered, reads lower:

.. list-table:: Worst setup slack by clock, synthesis timing without repair (ns)
   :header-rows: 1

   * - Clock
     - IHP
     - sky130
   * - ``core_clk``
     - -1.29 (``u_regs.cnt_programs[31]``)
     - -5.26 (enable of ``u_die_ctx.g_die[10].head0``)
   * - ``phy_clk``
     - 3.64 (raw reset bound)
     - -4.48 (``u_pg_stage.current[62]``)
   * - ``apb_clk``
     - 3.64 (raw reset bound)
     - 6.98 (raw reset bound)

These misses sit on nets that synthesis leaves to the layout for buffering
(the register enables of the 16 contexts, the staging words and the FIFO
write data, up to 97 pins each), so they are no forecast of the routed slack.


SRAM read timing
----------------

The slow Liberty of the IHP macros (1.08 V, 125 C) gives the read data after
the read clock as follows, over its whole table of clock slew (8 to 595 ps)
and load (0.8 to 64 fF). Port A and port B have the same figures.

.. list-table:: Clock to ``B_DOUT``, slow corner (ns)
   :header-rows: 1

   * - Macro
     - Rise
     - Fall
     - At 107 ps slew and 10 fF, rise
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 5.25 to 5.57
     - 5.15 to 5.43
     - 5.32
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 6.56 to 6.86
     - 6.45 to 6.73
     - 6.62

So the plan's 5.3 ns and 6.6 ns hold for a sharp clock and a short wire to
the capture register. With a 0.6 ns clock slew and a full 64 fF load the
512x32 read takes 6.86 ns, which leaves 1.3 ns of the 8.695 ns period before
derate and setup.

Core size
---------

Starting utilization counts the macros and the standard cells with every flop
at the area of its scan twin (``sg13g2_sdfrbpq_1``, 63.504 um2), over the
core area.

.. list-table:: Utilization at 53%
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Scan flops: 6,102 x 63.504
     - 387,501
   * - Other cells: logic, buffers, clock gates, ties
     - 236,770
   * - Standard cells with scan
     - 624,272
   * - Macros: 2 x 702.83 x 136.97 + 4 x 685.49 x 219.77
     - 795,134
   * - Cells and macros
     - 1,419,405
   * - Core at 53%: 1,419,405 / 0.53
     - 2,678,123

A 4:1 core of that area is sqrt(4 x 2,678,123) = 3,273 um wide and
818.2 um high. The plan's first estimate of 605,000 um2 of cells gave
3,250 x 810 um, so the cells come out 3% larger than planned. The
floorplan takes 3,273 x 818 um and rounds it to the site grid. Clock tree,
hold and repair cells come on top of the 53%.

Die count
---------

``NUM_DIES`` sets the context array, the queue depth per die, the pick width
and the number of chip enables (``NUM_DIES`` / 2), so the design was also
elaborated and synthesized at 8 and 32 dies on IHP, with the same settings.
Both sizes map, and both netlists were also proved equal to the RTL.

.. list-table:: Cells by ``NUM_DIES``, IHP
   :header-rows: 1

   * - ``NUM_DIES``
     - Flops
     - Clock gates
     - Buffers and inverters
     - Other logic
     - Total cells
     - Area without macros (um2)
   * - 8
     - 4,626
     - 70
     - 4,151
     - 12,140
     - 20,995
     - 375,791
   * - 16
     - 6,102
     - 86
     - 7,289
     - 18,865
     - 32,350
     - 535,700
   * - 32
     - 9,006
     - 118
     - 10,859
     - 33,530
     - 53,521
     - 850,598

At 32 dies the cell area grows by 59% and the estimate still meets the clock
(0.04 ns to spare), but its cells with scan come to 981,430 um2, and the 53%
core would have to grow to about 3,662 x 915 um.

Equivalence
-----------

``tools/equiv.sh`` proves each synthesized netlist equal to its RTL, with the
three clocks listed and glitches on clocks and resets left to the crossing
check. All four proofs passed (IHP at 8, 16 and 32 dies, sky130 at 16), each
in 7 to 18 seconds, with no assumption on the reset or on values that the RTL
leaves open.

The 32-die derivative
---------------------

Release 1.3 is synthesized from the derivative's own tree (``make d32-synth`` and
``make d32-synth-sky130``), which is release 1.1's patched RTL with the derivative's RTL patch on
top, against its own constraints (``constraints/nce_d32_func.sdc`` and
``constraints/nce_sky130_d32_func.sdc``). These add the two new die ports to the ECC outputs'
loads and budgets. The synthesis script always sets ``NUM_DIES``, with 16 as its own default, so
the derivative's rule gives it 32, which is also the default of the patched ``nce_top``. Leaving
the parameter out would have meant changing the script, whose content is part of the synthesis
sums of releases 1.0 to 1.2, and those would all have run again. The sums of the derivative cover
the RTL patch but not the bench patch, so a bench change does not resynthesize the block.

.. list-table:: Cells by class, the 32-die derivative
   :header-rows: 1

   * - Class
     - IHP cells
     - IHP area (um2)
     - sky130 cells
     - sky130 area (um2)
   * - Flops
     - 9,122
     - 446,883
     - 9,122
     - 234,556
   * - Clock gates
     - 118
     - 3,640
     - 118
     - 2,215
   * - Buffers and inverters
     - 10,979
     - 74,470
     - 3,261
     - 15,425
   * - Ties
     - 2
     - 15
     - 2
     - 8
   * - Other logic
     - 34,075
     - 337,551
     - 28,800
     - 182,290
   * - Latches
     - 0
     - 0
     - 0
     - 0
   * - SRAM macros
     - 6
     - 903,901
     - 6
     - 1,707,231
   * - Unmapped
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 54,302
     - 1,766,459
     - 41,309
     - 2,141,724

Both netlists hold the six 512x32 SRAMs, two of which are the descriptor queue. By the synthesis
estimate of the layout the IHP netlist meets 8.695 ns with 0.02 ns to spare, on the pick loop
from ``u_die_ctx.flag_first_codeword[0]`` to ``u_sched.after_cont[31]``, and the sky130 netlist
meets 11.428 ns with 0.01 ns, from the command skid register to ``u_desc_queue.queue_full[9]``.
The specification's section "The 32-die derivative" compares the counts with release 1.1 and
derives the outline from them. Synthesis ran again once the bench patch was in the tree, and the
IHP netlist came out the same.
