==========================
Release 1.1: the first ECO
==========================

Release 1.1 makes two changes to release 1.0 as one ECO on release 1.0's routed database. Release
1.0's RTL, constraints and layout scripts stay as they are, and ``make`` still rebuilds its
database. The RTL change is ``eco/eco1-rtl.patch`` and the bench's is ``eco/eco1-bench.patch``.
``make`` applies both to a copy of ``rtl/``, ``tb/`` and ``model/`` under ``build/eco1/src`` and
synthesizes that copy for both kits. The layout change is a script on the routed database.

The changes
===========

A. A suspended operation finishes after ``ENABLE`` clears
---------------------------------------------------------

In release 1.0 the urgent read of a die waits for ``start_ok``, which the sequencer registers
from ``CTRL.ENABLE`` and ``STATUS.INIT_DONE``. Once the suspend has gone out and the die is halted,
clearing ``ENABLE`` stops the urgent read, and the resume that follows it, until ``ENABLE`` is set
again. Firmware that clears ``ENABLE`` and waits for its completions waits for ever.

From 1.1 the per-die flag that offers the urgent read to the scheduler takes ``start_ok`` or a
new term, ``suspend_sent``:

.. code-block:: verilog

   suspend_sent[die]     = halted[die] | (idle[die] & (die_kind == K_SUSPEND));
   urgent_read_next[die] = (start_ok | suspend_sent[die]) & (urgent_pending[die] | slot_written[die])
                         & (idle[die] | halted[die]) & ~other_program_pending[die];

A die is halted after a poll that showed it suspended. A die whose poll found the operation
already done goes through the main completion back to idle, and keeps the suspend kind until its
urgent read is picked, so the second term covers that case. The suspend's own wait and polls, the
urgent read's data phase, the resume and the resumed operation's polls never needed ``start_ok``.
The suspend itself still needs it, so no new suspend is sent while ``ENABLE`` is clear.

B. A protected die map
----------------------

A ``DIE_MAP[d]`` write is refused (``apb_pslverr`` high, nothing changes) while ``ENABLE`` is set,
and, with ``ENABLE`` clear, where it would leave die ``d`` mapped on the chip enable and LUN of
another mapped die. In ``nce_regs`` a 16-way compare of the written chip enable and LUN against
every other die's mapped pair gives ``map_refused``. It gates the die map's write enable and is
ORed into ``reg_error`` for a write in the die map window. The bridge already returns
``reg_error`` as ``apb_pslverr`` through its held answer, so the bridge is unchanged.

How the netlist is changed
==========================

The patched RTL is synthesized as usual, and that netlist is what sign-off and the equivalence
check compare the ECO's final netlist with. No tool here computes the smallest patch between two
netlists, and a resynthesized netlist differs from release 1.0's in every gate name. The ECO
therefore adds its own small patch logic to release 1.0's netlist:

1. ``eco/eco1_logic.v`` holds the new logic as one module: the 16 ``start_ok | suspend_sent``
   terms, the 16-way compare and the refusal. Synthesis maps it alone to the kit's cells.
2. A planning script (``eco/eco1_plan.py``) reads release 1.0's routed netlist and the mapped
   patch logic, and writes the edit list. The patch logic's inputs connect to existing register
   outputs found by the registers' names (the die states and kinds, ``cfg_enable``, the die map,
   the bridge's ``reg_addr``, ``reg_wdata``, ``reg_write`` and ``reg_req``). ``start_ok`` comes
   in once a die, from the buffered copy that the die's flag already reads, so the buffer tree
   keeps its loads and its fanout.
3. Its outputs take the place of one input of an existing cone, which the plan finds by query:

   * For each die, ``start_ok`` in the fan-in cone of ``flag_urgent_read[die]`` is replaced by that
     die's ``start_ok | suspend_sent``. In release 1.0 ``start_ok`` enters each of these cones at
     exactly one NAND3 whose only load is the gate in front of the flag's D pin.
   * ``reg_req`` in the fan-in cones of the 96 die map registers is replaced by ``reg_req &
     ~map_refused``. A gate on that path that also feeds other registers is copied, so that the
     other registers keep the old function.
   * ``answer_error``'s D input, which is ``reg_error``, becomes ``reg_error | (reg_write &
     die_listed & map_refused)``.

   Each replacement is the RTL change itself, because ``start_ok`` and ``reg_req`` appear in those
   next-state functions only through the terms that the RTL changes. The equivalence check proves
   the result against the patched synthesis.
4. No register is added or removed, so the scan chains and the clock tree stay as they are. No
   cell becomes dead, so none is removed. The plan stops if an edit would leave any cell without
   a load, or if a replaced input reaches its cone through an inverter.

How the layout is changed
=========================

The ECO script reads release 1.0's routed database and runs these stages, saving the database
after each:

1. Netlist edit. New cells are created and placed at the centre of the pins they connect to, and
   legalized into free sites with every release 1.0 cell locked. Fill cells in the way are removed
   first and put back at the end.
2. Routing. Global routing runs incrementally: every net whose pins changed or moved loses its
   wires and is routed again, and the rest keep theirs. Detailed routing follows.
3. Repair. Slew, fanout, setup and hold are repaired on the extracted wires. Release 1.0's cells
   are held (``dont_touch``) during repair and locked during legalization, so repair can only
   size the new cells and add buffers. Antenna violations on rerouted nets get diodes. The nets
   that repair touched are routed again incrementally.
4. Fill and supplies, then the final database, DEF, netlist and GDS.

.. figure:: eco1_region.png
   :width: 100%

   The region of the patch logic in release 1.1 (run 17), drawn by ``make eco1-picture``. The
   compare and refusal of change B sit beside the register file, and the terms of change A
   beside each die's context. Repair buffers elsewhere in the block are counted in the legend.

The ports, pins and their order, the outline, the clock tree and every release 1.0 cell's place
stay unchanged. ``signoff/nce_eco1.toml`` holds this in its ``[frozen]`` table:

.. list-table::
   :header-rows: 1

   * - Kept
     - Why
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - The chip's floorplan and wiring to the block are unchanged.
   * - ``clock_tree``
     - No register is added, so no sink is added and no clock buffer changes.
   * - ``placement``
     - Every start cell stays where it is, new cells go into free sites.
   * - (not kept) ``logic``, ``netlist``
     - The function changes.
   * - (not kept) ``base_layers``
     - New cells need Activ and the lower metals.

The ECO's own targets are goals on the ``[frozen]`` figures, each bound taken from the patch
logic in the run record: cells added, cells moved 0, cells removed 0, and nets rerouted.

Timing
======

Change A sits on the path from the die state registers to the urgent flag register, which the
pick reads in the next cycle. It is outside the one-cycle loop from the flags through the pick
into the contexts, and adds about two gates to the state-to-flag path. The pick loop had +1.36 ns
of slack at release 1.0 (19 cells). Change B adds a compare of the written pair against the die
map, about ten levels from the bridge's registers through the refusal into the die map's write
enable and D pins (17 cells in all), in a cycle that had several nanoseconds to spare. Both are
reported before and after in the run record.

Targets of the ECO
==================

The ECO's goals stand in ``signoff/nce_eco1.toml`` on the figures of sign-off's ``frozen`` check.
Each bound follows from the patch logic:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 330
     - The edit adds the 253 cells of the mapped patch logic and the 2 gates copied from the shared
       write decode, 255 in all. Repair then adds a fanout or slew buffer where the new loads or
       wires break a limit, and a hold cell where a new path is shorter than the routed hold margin.
       The bound allows 30% of the edit for them, 75 cells.
   * - ``cells_moved``, ``cells_removed``, ``cells_resized``
     - 0
     - Release 1.0's cells are locked during legalization and held during repair. Fill cells are
       not counted.
   * - ``nets_rerouted``
     - 860
     - The edit changes the pins of 492 nets: the 255 new ones, the register outputs that gain a
       patch input, and the nets whose loads move to the patch outputs. Repair touches about 80
       more. The router may also move aside the wires of neighbouring nets, for which half as many
       again are allowed: 1.5 x 572.

Figures
=======

The run records give the figures of each layout (run 16 and later). The patch logic moves the
block's worst setup path from the sequencer's row address (+1.039 ns at release 1.0) to the die
map's write enable, which the new compare feeds (+0.930 ns). The urgent read flags, which change
A feeds, keep +1.634 ns (+1.718 at release 1.0), and the pick loop +1.338 ns (+1.362). These are
sign-off's extracted wires at the slow corner, read by ``make eco1-paths``.
