============================================
NAND channel engine: floorplan and placement
============================================

The engine is laid out flat as one strip, four times as wide as it is high, between the ECC codec
to the north and the next channel engine to the south. The six SRAMs stand in two rows along the
north and south core edges with their pins facing inward, and the logic fills the band between
them. At the west end that band is the channel where the PHY side lives and the staging data turns
around. The descriptor queue sits on the south edge under the contexts and the scheduler, and the
APB bridge and registers take the east end.

.. figure:: placement.png
   :width: 100%

   Placement of release 1.1 (run 17), cells coloured by unit. Release 1.0's (runs 11 to 13)
   differs only by the ECO's cells, which ``eco1_region.png`` shows.

In the picture the PHY interface and the two asynchronous FIFOs sit in the west channel between
the staging macros, and the staging logic lines the macro rows. The die contexts fill the middle,
crossed by a band of sequencer logic. The descriptor queue's logic lies next to its macros, with
the scheduler to its east, and the completion logic sits under the north edge. The section on
pictures below says how the units are found.

The layout is built in six stages, each a script of OpenROAD commands under ``flow/`` that reads
the previous stage's database and writes its own database and DEF under ``build/flow/``. The
stages' settings, some of which the floorplan check holds to the targets, are in
``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - Outline, rows, tracks, macros, halos and blockages (``1_floorplan``)
   * - ``pins``
     - ``flow/pins.tcl``
     - Pins by interface and edge (``2_pins``)
   * - ``scan``
     - ``flow/scan.tcl``
     - Every flop swapped for its scan twin, SCE on ``scan_en`` (``3_scan``)
   * - ``pdn``
     - ``flow/pdn.tcl``
     - Power grid and supply connections (``4_pdn``)
   * - ``stitch``
     - ``flow/stitch.tcl``
     - A first placement and the scan chains stitched by location (``5_stitch``,
       ``scan_chains.txt``)
   * - ``place``
     - ``flow/place.tcl``, ``flow/report.tcl``
     - Timing-driven global placement, repair, detailed placement (``6_place``,
       ``reports/place.rpt``)
   * - ``picture``
     - ``flow/placement_picture.py``
     - ``placement.png``, the placement by unit, drawn from the final DEF
   * - ``picture-routed``
     - ``flow/picture.tcl``
     - ``layout.png``, the routed layout, drawn from the final DEF
   * - ``floorplan-check``
     - ``scripts/check_floorplan.tcl``
     - Pass or a list of misses

The targets are in ``flow/flow.mk``. A stage is run again only when the content of its inputs
changes: each stage keeps a SHA-256 sum of its scripts, the settings and the sum of the stage
before it (the first stage also sums the netlist and the constraints), and the file holding that
sum is rewritten only when the sum changes. The thread count is ``THREADS``, 8 by default, and
each stage writes its log to ``build/flow/logs/``.

Outline
=======

The starting utilization is 53%. It counts the synthesized cells with every flop at the area of
its scan twin, since every flop is swapped, plus the six macros, over the core. The floorplan
script sums these areas from the netlist and sizes the core from them:

* core area = (cells + macros) / 0.53
* core height = sqrt(core area / 4), rounded to whole rows of 3.78 um
* core width = 4 x core height, rounded to whole sites of 0.48 um

With the plan's estimate of 605,000 um2 of cells and the 795,134 um2 of macros this gives
2,641,762 um2, 215 rows (812.70 um) and 6,773 sites (3,251.04 um). The first synthesis of the whole
RTL gives the figures below, which the floorplan stage prints with its arithmetic on every run. The
outline is recomputed from each synthesis until it is frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells, flops at scan size
     - 32,344 cells, of which 6,102 flops, 624,524 um2
   * - Macros
     - 6, 795,134 um2
   * - Core area
     - (624,524 + 795,134) / 0.53 = 2,678,599 um2
   * - Core
     - 216 rows by 6,804 sites, 3,265.92 x 816.48 um
   * - Utilization at the floorplan
     - 53.2% (the rows round the core down to 2,666,558 um2)
   * - Margins, core to die
     - 4.80 um east and west (10 sites), 3.78 um north and south (one row)
   * - Die
     - 3,275.52 x 824.04 um
   * - West channel between the macro rows
     - 376.94 um, of which 356.94 um hold rows

The margins are whole track pitches, so that tracks started at the die corner (0.48 um in x and
0.42 um in y on Metal1 to Metal5) fall on the cells' pins in every row. The rows cannot start
elsewhere, because the core's corner snaps to a whole row height from the die's. No other layer
gets tracks, so nothing is planned for signals above Metal5.

Macros
======

Each SRAM has all of its pins on its bottom edge and blocks Metal1 to Metal4. The north row is
placed as is (R0), so its pins face south, and the south row is mirrored (MX), so its pins face
north. Both rows face the logic between them. The floorplan script finds each macro by its master
and by the clocks that reach its two ports, traced back through buffers and clock gates to the
clock ports. It never relies on instance names.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Port A (write)
     - Port B (read)
     - Place
     - Orientation
   * - Program staging, 2
     - RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77 um)
     - ``core_clk``
     - ``phy_clk``
     - North-west corner
     - R0
   * - Read staging, 2
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``phy_clk``
     - ``core_clk``
     - South-west corner
     - MX
   * - Descriptor queue, 2
     - RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um)
     - ``core_clk``
     - ``core_clk``
     - South edge, east of the read staging macros
     - MX

Every macro is flush with its core edge, the western ones with the west edge as well, and every
corner lies on the site grid and so on the manufacturing grid. Each macro has a halo of 10 um, and
the rows are cut a halo short of it, so that no cell lands in the strip that the wires to the
macro's pins need. Neighbours in a row stand 20 um apart (two halos, rounded up to the site
grid), and a placement blockage fills each gap. The south row takes 2,836.9 um of the 3,265.9 um
core width, which leaves 429 um at the east end.

Pins
====

The pins stand on the die edge, one every 2.4 um on the north edge (five tracks) and one every
2.52 um on the others (six tracks). They alternate between two layers, so pins on one layer are
twice as far apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layers
   * - North
     - ``ecc_`` from the east end of the program staging row, ``core_rst_n`` and ``core_clk`` at
       the middle of the edge, then ``cmd_`` and ``cpl_``
     - Metal2, Metal4
   * - West
     - ``phy_`` centred in the channel between the macro rows, ``phy_clk`` in their middle
     - Metal3, Metal5
   * - East
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, then ``apb_`` with ``apb_clk`` in
       their middle, the whole set centred on the edge
     - Metal3, Metal5
   * - South
     - None
     -

The 152 ECC pins take 365 um from the end of the program staging row, so the middle of the north
edge falls among them. ``core_clk`` sits within half a pitch of the middle (1,638.72 um against
1,637.76 um).

Power grid
==========

The grid follows the plan. Metal1 rails run along the rows, and TopMetal1 straps (2.2 um wide, one
VDD and one VSS strap every 75.6 um) run north and south across the whole core. The straps are the
block's supply pins, which the chip's grid reaches from TopMetal2. Nothing of the block is drawn
above TopMetal1. The rails join the straps through via stacks wherever they cross.

Over each SRAM, horizontal Metal5 straps (2 um wide, every 40 um for each net) cross its ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins, which run north and south on Metal4, and the TopMetal1 straps join
the Metal5 straps above. Some ``VDD!`` pins are only 47 um long, and a pitch under 47 um puts at
least one strap of each net across every pin. Metal5 carries supply only over the macros and is
left to signals everywhere else. The macro grid's halo is 1 um. At the macros' own halo of 10 um
the first rail above each descriptor queue macro had no via up to the straps.

``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``. The stage stops if any
supply pin is left unconnected. The strap pitch of 75.6 um was the plan's starting value, and the
static IR-drop analysis of sign-off kept it. Fed where the chip's TopMetal2 stripes cross the
straps every 160 um, the drop is 0.043% (run 13), against the block's share of 0.5% of the 3% on
each rail (see the integration notes). A wider pitch would free a few via stacks, but the router
already finishes with no violation, so the pitch stays.

Scan
====

Every flop is swapped for its scan twin after the pins and before the grid. The twin has the
flop's pins plus SCD (scan data) and SCE (scan enable), which the stage checks in the Liberty.
The database refuses to swap a master for one with more pins, so each flop is removed and made
again under its own name, with the same connections. SCE joins ``scan_en`` at once.

.. list-table::
   :header-rows: 1

   * - Flop
     - Scan twin
   * - sg13g2_dfrbp_1, sg13g2_dfrbp_2
     - sg13g2_sdfrbp_1, sg13g2_sdfrbp_2
   * - sg13g2_dfrbpq_1, sg13g2_dfrbpq_2
     - sg13g2_sdfrbpq_1, sg13g2_sdfrbpq_2

The chains are stitched after a first global placement, because their order follows the cells'
places. The stage traces each flop's clock pin back through buffers, inverters and clock gates to
``core_clk``, ``phy_clk`` or ``apb_clk``, and keeps every chain inside one of these domains. A flop
on an inverted clock would form a domain of its own. Each domain first gets one chain, and each
further chain goes to the domain whose longest chain is then the longest. With 10 chains this
gives the shortest longest chain that the domains allow.

Within a domain the flops are sorted west to east and cut into slices of equal count, one slice a
chain, and each slice is walked in bands, from the north, alternately east to west and west to
east. SCD of the first flop takes ``scan_in[i]``, each further SCD takes the Q of the flop before,
and the last Q drives ``scan_out[i]`` through a buffer, which replaces the tie-low driver of the
netlist.

A chain never ends on the first stage of a synchronizer, since ``scan_out`` would then follow a
register that samples another clock. A first stage is a flop whose D comes, through buffers only,
from a flop of another domain, or a flop with ``sync`` in its name whose D does not come from a
flop of its own domain (this catches the reset synchronizers, whose first D is a constant). Where a
walk would end on one, the last other flop of the chain is moved to its end. The stage prints each
chain's domain and length and writes the order to ``build/flow/scan_chains.txt`` for the scan
shift simulation. For the first synthesis of the whole RTL:

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
   * - 0
     - ``apb_clk``
     - 90
   * - 1 to 8
     - ``core_clk``
     - 667 or 668
   * - 9
     - ``phy_clk``
     - 674

The PHY side sets the longest chain. A second ``phy_clk`` chain would leave seven for the 5,338
``core_clk`` flops, 763 each. The stage found 84 synchronizer first stages, all named ``*sync*``.

Placement inserts buffers and inverter pairs into the chains and into the ``scan_en`` tree. The
order in ``scan_chains.txt`` stays valid, but a chain may pass an even number of inverters.

Placement
=========

Global placement is timing-driven, with the functional constraints and the platform's wire values,
and it works with the scan flops in place. Its target density is 0.62. At 53% with the macros
counted, the cells fill only 34% of the rows, so a density near that figure would spread the logic
over the whole strip and stretch the pick loop and the port paths. A higher target keeps each unit
together. The target stops at 0.62 because the clock tree and the timing repair are expected to add
15 to 20% of cell area, which takes the local density to about 0.73 before routing, and signals have
only Metal2 to Metal5. The choice was made at global placement, on the first synthesis of the whole
RTL:

.. list-table::
   :header-rows: 1

   * - Density
     - Worst setup slack, ``core_clk`` (ns)
     - Half-perimeter wire length (um)
     - Congested places in the routing estimate
   * - 0.45
     - +1.067
     - 2,644,155
     - 2
   * - 0.55
     - +0.560
     - 2,403,479
     - 17
   * - 0.62
     - +1.079
     - 2,197,607
     - 0
   * - 0.70
     - +0.873
     - 2,085,694
     - 4
   * - 0.80
     - +1.201
     - 2,000,883
     - 18

The slack moved by 0.6 ns with no trend, so it did not decide. The wire length falls by
17% from 0.45 to 0.62 and by 9% more up to 0.80, and 0.62 was the one density with no congested
place.

After global placement, ``repair_design`` mends slew, load and fanout, which also gives
``scan_en`` and the resets their buffer trees, and detailed placement legalizes the cells.
``flow/report.tcl`` then writes ``build/flow/reports/place.rpt``: worst and total slack for setup
and hold per clock, the cells by kind, the utilization, and a global route of the placement with
the share of each layer that the settings keep back for the router (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15). The clocks are still ideal here, so hold is only indicative.

.. list-table::
   :header-rows: 1

   * - Result after placement
     - Value
   * - Setup, worst (ns), no failing endpoint
     - ``core_clk`` +1.022, ``phy_clk`` +6.303, ``apb_clk`` +10.615
   * - Hold, worst (ns), ideal clocks
     - ``core_clk`` -0.550, ``phy_clk`` -0.584, ``apb_clk`` +0.204
   * - Cells
     - 37,270: 6,102 scan flops, 86 clock gates, 18,865 logic, 10,683 buffers and inverters,
       1,534 tie cells
   * - Utilization
     - 54.4% with the macros
   * - Congested places in the routing estimate
     - 2

Placement added 4,920 cells, most of them buffers from the timing-driven placement and the repair
and 1,532 tie cells that give each macro input tie a cell of its own near its pin.

The stage stops on an unconstrained endpoint, on a constraint that matches nothing, on a macro that
is not fixed, lies outside the core, is off the manufacturing grid or overlaps another, and on an
unconnected supply pin.

Floorplan check
===============

``scripts/check_floorplan.tcl`` runs in OpenROAD from the DEFs. It holds ``flow/settings.tcl``, the
DEF after the scan swap and the placed DEF to the targets, and prints one line for each miss.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Utilization at the floorplan (after the scan swap)
     - 53%, within one point
   * - Aspect of core and die
     - 4:1, within 2%
   * - Macros
     - Each kind on its edge and flush with it, in its orientation, the descriptor queue east of
       the read staging macros, a halo of 10 um with no row inside it, a placement blockage in
       each gap and no cell in any keep-out
   * - Pins
     - Each interface on its edge, none on the south edge, every pin on Metal1 to Metal5,
       ``core_clk`` within 5 um of the middle of the north edge
   * - Routing layers
     - Signals up to Metal5 in the settings, tracks on Metal1 to Metal5 only, no supply shape on
       TopMetal2, the supply pins on TopMetal1
   * - Scan
     - Every chain followed from ``scan_in[i]`` to ``scan_out[i]`` through buffers and inverters,
       one clock domain a chain, every scan flop in exactly one chain with SCE on ``scan_en``, no
       chain ending on a synchronizer's first stage, the longest chain at most one flop over the
       best balance

``make floorplan-check-case`` runs the check with ``tests/cases/floorplan_bad_settings.tcl``, in
which the read staging macros are turned to R0 and the PHY pins moved to the south edge. The check
must fail there, and it reports three misses:

.. code-block:: text

   MISS settings: read_staging turned R0, target MX
   MISS settings: phy_* on the south edge
   MISS settings: phy_* on the south edge, target west

Pictures
========

``make picture`` draws the placement picture with ``flow/placement_picture.py`` from the final
DEF. Each cell that synthesis made is coloured by its unit, the instance of ``nce_top`` that it
belongs to. Synthesis flattens the design, but the flops and the SRAMs keep their unit in their
names (``u_die_ctx.*``). Every other cell takes the unit that most of its neighbours in the netlist
have, spreading one ring of nets at a time out from the named cells, and clock and scan pins are
not followed. A cell at the border of two units can therefore show in either colour. Of the 39,274
placed cells, 29,053 are coloured by unit. The cells that the layout added (clock tree, timing and
hold repair, tie cells, antenna diodes) and the top-level synchronizers are grey, and fill, routing
and the power grid are left out. Each SRAM is outlined and labelled with its role and data bits,
and a dark bar with arrows marks its pin edge. The bars outside the die mark the ports: PHY on the
west edge, ECC, command and completion on the north edge, APB and scan on the east edge.

``make picture-routed`` draws the routed layout with ``flow/picture.tcl``, the wiring over the
cells, into ``layout.png``. The copy in ``doc/`` was drawn from the routed DEF of commit 2a7a8dd (run 10),
and the layouts of runs 11 to 13 give the same picture.

.. figure:: layout.png
   :width: 100%

   Routed layout of commit 2a7a8dd (run 10), supply straps and fill left out

The 130 MHz grade
=================

Release 1.2 runs the same stages in ``build/130mhz`` from its own synthesis (``make 130mhz-gds``).
Every stage but the floorplan runs release 1.0's script, and the grade's settings
(``grade/settings.tcl``, which sources ``flow/settings.tcl``) switch on what the grade adds. Its
floorplan stage (``grade/floorplan.tcl``) does not size the core. ``grade/start_floorplan.py``
writes the outline, rows, tracks, the six SRAMs, the signal pins and the placement blockages of
release 1.1's final DEF into a small DEF, and the stage reads it with
``read_def -floorplan_initialize`` onto the grade's netlist. It then checks that the start gave rows, five
track grids, six placed SRAMs, a pin for every port and no placed cell, and reports the starting
utilization (52.9%). The pins come with the start, so this stage stands for both the floorplan and
the pin stage. ``grade/start_floorplan.py`` also writes the TopMetal1 straps of each net into a
strap file (``build/130mhz/start/straps.tcl``). The grid stage takes the straps' width, pitch and
offset from that file and compares every strap it builds with release 1.1's.

The clock stage builds the trees as release 1.0's does, with the 0.1 ns skew bound, and then plans
the read staging SRAMs' clocks. Each macro's read clock pin is moved one level up the tree at a
time, onto the net that drives its leaf buffer, while that net has room under the fanout limit, and
the clock behind the capture registers' gate gets one buffer at a time. Each step is taken only
while the read path has less than 0.5 ns on estimated wires, and a delay only while the capture
registers' next stage keeps 2 ns. Two levels and two buffers were taken on each macro, as the stage
prints. Setup is repaired to a margin of 0.55 ns in this stage and at global route.

The settings below switch these additions on. Release 1.0 leaves the read plan's limits unset,
since the plan does not run there.

.. list-table::
   :header-rows: 1

   * - Setting
     - Stage
     - Meaning
     - Release 1.0
     - 130 MHz grade
   * - ``strap_file``
     - ``pdn``
     - Strap centres and widths of each net, which set the straps and are checked
     - none
     - ``build/130mhz/start/straps.tcl``
   * - ``strap_width``
     - ``pdn``
     - TopMetal1 strap width without a strap file
     - 2.2 um
     - 2.2 um, from the file
   * - ``strap_pitch``
     - ``pdn``
     - Pitch of a VDD and a VSS strap without a strap file, the first a quarter pitch in
     - 75.6 um
     - 75.6 um, from the file
   * - ``read_plan_kind``
     - ``cts``
     - Macro kind whose read clock is planned, none for no plan
     - none
     - ``read_staging``
   * - ``read_plan_slack``
     - ``cts``
     - Read path slack on estimated wires that ends the plan
     - unset
     - 0.5 ns
   * - ``read_plan_macro_levels``
     - ``cts``
     - Levels that a macro's read clock pin may move up the tree
     - unset
     - 2
   * - ``read_plan_delays``
     - ``cts``
     - Buffers that the capture registers' clock may get
     - unset
     - 4
   * - ``read_plan_delay_cell``
     - ``cts``
     - Cell of those buffers
     - unset
     - ``sg13g2_buf_2``
   * - ``read_plan_next_slack``
     - ``cts``
     - Slack that the capture registers' next stage keeps
     - unset
     - 2.0 ns
   * - ``setup_margin``
     - ``cts``, ``grt``
     - Setup repair margin over the flow's own view
     - 0
     - 0.55 ns

The grade's global route leaves 25 tracks over the adjusted capacity, on gcell edges that all have
free tracks, in the sequencer's row address bus around (2,218, 418) um, against 1 track for release
1.0, and detailed routing ends with no violation.

The 32-die derivative
=====================

Release 1.3 runs the same stages in ``build/d32`` from its own synthesis (``make d32-gds``). The
stages are release 1.0's scripts, and ``d32/settings.tcl`` sources ``flow/settings.tcl`` and sets
what the derivative changes. After the scan stage ``d32/guide.tcl`` adds the placement guides to
the same database, so the grid stage and the first placement already see them. The stages time
the cells with the same Liberty copies as sign-off. A whole layout takes about 4 minutes with 8
threads.

Two layouts were built from the same netlist and floorplan. The first (run 28) showed where the
flow and sign-off disagree and where the router runs short. The closing layout (run 29) adds four
settings for that, and is the one described here. The full sign-off with the derivative's bench
(run 30) passed on it with the same slack.

.. list-table::
   :header-rows: 1

   * - Result
     - Run 28, first layout
     - Run 29, closing layout
   * - Setup and hold, sign-off's wires (ns)
     - +0.278, +0.081
     - +0.339, +0.088
   * - Setup and hold, flow's final report (ns)
     - +0.934, +0.103
     - +0.438, +0.094 (capacitance scaled)
   * - Tracks over the adjusted capacity after global route
     - 1, routed anyway
     - 0
   * - Router's violations, antenna nets
     - 0, 0
     - 0, 0
   * - Cells without fill, utilization
     - 65,383, 55.9%
     - 66,305, 56.1%

Outline and macros
------------------

The floorplan stage sizes the core by release 1.0's rule and prints the derivation that the
specification gives in its section "Outline and macro rows", with the same figures. The only macro
setting that changes is the descriptor queue's master, now ``RM_IHPSG13_2P_512x32_c2_bm_bist``
like the other four, so all six macros have one size and the kinds differ only by the clocks of
their ports. Rows, orientations, halos and gaps are as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
     - Lower left corner (um)
     - Orientation
   * - Program staging
     - ``u_pg_stage.u_macro_hi``, ``u_pg_stage.u_macro_lo``
     - (4.80, 729.01), (710.40, 729.01)
     - R0
   * - Read staging
     - ``u_rd_stage.u_macro_hi``, ``u_rd_stage.u_macro_lo``
     - (4.80, 3.78), (710.40, 3.78)
     - MX
   * - Descriptor queue
     - ``u_desc_queue.u_ram_high.g_512.u_sram``, ``u_desc_queue.u_ram_low.g_512.u_sram``
     - (1,416.00, 3.78), (2,121.60, 3.78)
     - MX

The pin stage runs unchanged. Its patterns put ``phy_ce_n`` with the rest of ``phy_`` on the west
edge and the two new die ports with ``ecc_`` on the north edge, in the order and counts of the
specification's section "Pins". Every pin is on Metal2 to Metal5, and the south edge stays empty.

Placement guides
----------------

The specification's section "Timing margins" needs the scheduler in the middle of the die
contexts, because the pick loop reaches every context, and the array of 32 contexts spans about
1,400 um of the core. A placement box holds a unit where the floorplan puts it. The placer treats
every region as a fence both ways: its members stay in and every other cell stays out, whatever
the region's type. Buffers that placement and the repairs add join no region. So a guide can only
hold a unit whose cells are all known before placement, and the contexts themselves are left free.

``d32/guide.tcl`` finds each guided unit's cells by query on the netlist. It takes the registers
that carry the unit's name (``u_sched.*``) and walks their fan-in back to other registers, macros
and ports, so that no gate of the unit's own logic is left outside its box. The box is square,
sized from those cells at a density of 0.50, and must stay a channel of 12 um clear of every
macro halo. The scheduler's box is centred on the median of the 5,160 context registers after a
trial global placement, which is then thrown away. The register file's box stands at the east
end, a channel inside the core edge. Its read multiplexer had crowded the east edge of the array
and was the last overflow hotspot before it moved.

.. list-table::
   :header-rows: 1

   * - Guide
     - Cells
     - Cell area (um2)
     - Box (um)
   * - Scheduler
     - 2,024 of ``u_sched`` and its fan-in
     - 26,713
     - (2,230.4, 436.5) to (2,461.5, 667.6), 50% full
   * - Register file
     - 2,951 of ``u_regs`` and its fan-in
     - 55,548
     - (3,439.5, 309.6) to (3,772.8, 642.9), 50% full
   * - Keep-out, no cells
     -
     -
     - (1,405.9, 719.0) to (1,417.9, 948.8)

The guides were chosen at placement of the first layout (run 28), by the pick loop's slack on the
placement's estimate and by the congested places in the placement's route:

.. list-table::
   :header-rows: 1

   * - Guide
     - Pick loop (ns)
     - Worst ``core_clk`` (ns)
     - Congested places
   * - None
     - +1.009
     - +0.425
     - 287
   * - Scheduler and sequencer, cells by majority of their neighbours
     - -1.169
     - -1.519
     - 1,411
   * - Scheduler and sequencer, registers and fan-in
     - -0.372
     - -3.850
     - 19,885
   * - Scheduler only, registers and fan-in, at the contexts' median
     - +0.104
     - -1.495
     - 284

Holding the contexts in a region of their own gave -3.05 ns and 2,642 congested places in a trial
at 16 dies, so that was dropped at once. The free placement read better at this stage. The box
was kept because it holds the scheduler where the specification asks, whatever the placer weighs,
and the pick loop kept positive slack at every later stage of both layouts.

The sequencer
-------------

The plan put the sequencer beside the scheduler, since the pick goes on to the sequencer's row
address. Its fan-in cone pulls in 7,699 cells of context logic, so it can't be boxed with its
fan-in. The closing layout's work tried a box of its 250 registers alone, of the scheduler's width
just south of the scheduler's box, (2,230.4, 287.1) to (2,461.5, 424.5) um. It was judged against
the same layout without the box:

.. list-table::
   :header-rows: 1

   * - At placement / global route
     - No box
     - Sequencer box
   * - Congested places at placement
     - 1
     - 11
   * - Tracks of overflow after global route
     - 2
     - 12
   * - Pick loop (ns)
     - +0.593 / +0.993
     - -0.401 / +0.942
   * - Pick to row address (ns)
     - +0.336 / +1.094
     - +0.181 / +0.957

The row address multiplexers over the 32 contexts stay spread through the array. With the
registers in one small box every such net ends there, and wires and congestion gather on the box's
edges. Even the path the box was meant to shorten got longer, so the box was not kept. The
sequencer now lies in two clusters, one at the west end of the array near the descriptor queue
and one east of the scheduler. Sign-off's worst path is the sequencer's row address, from
``u_seq.writing`` to ``u_seq.row_first[4]`` through 23 cells, at +0.337 ns on sign-off's wires
(``make d32-gap``, run 29), against +0.339 ns in sign-off's own timer. Padding stretched the array
and with it the distance between the two clusters.

A third placement looked at why the registers settle where they do. About 65 completion
registers sit in the west, each driving 16 registers of the completion unit, and about 150
control registers (row addresses, step, mode, die walk) in the east. The die walk reads the die
map's 160 registers through about 1,500 cells beside the register file's box, and the scan chains,
stitched from the stitch stage's placement, tie each register to its neighbours there. Moving the
register file's box to the south-east corner brought the die walk 100 to 200 um west, but the
contexts spread east into the room it left and the control registers followed them: 18 congested
places and 7 tracks of overflow, with the median register 695 um from the scheduler's box against
624 um (run 29). So the sequencer stays where the placer puts it, and the design review lists it as
D32R-1. The placer here takes given starting positions only when more than half of the cells are
placed, so seeding the sequencer's registers beside the scheduler would be ignored, and stitching
the chains again after the real placement was not tried.

Routing and placement settings
------------------------------

The first layout's global route was short of horizontal tracks in the east half of the context
array, about (2,590 to 2,710, 420 to 660) um. Of the 873 nets through that area, 704 join only
synthesized logic, mostly inverters, nand2, nor2, o21ai and a21oi cells. Each change below was made
after reading the congestion report and the nets through the tight gcells.

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.0
     - Derivative
     - Reason
   * - ``route_adjustments`` Metal3, Metal5
     - 0.5, 0.15
     - 0.30, 0.10
     - The context buses run east and west across the array, and with release 1.0's shares the
       route left about 380 tracks over. Metal3 and Metal5 are the horizontal layers.
   * - ``route_adjustments`` Metal2
     - 0.65
     - 0.55
     - 42 tracks were then left on Metal2 where the descriptors turn north from the queue pair's
       east end. Detailed routing stayed clean with less kept for pin access.
   * - ``place_density``
     - 0.62
     - 0.55
     - With the register file at the east end, 0.62 left 21 tracks, 0.55 one and 0.50 two.
   * - ``place_padding``
     - none
     - ``{* 1}``
     - One free site on each side of every cell removed the horizontal overflow. Padding only the
       contexts' registers left 2 tracks, because the crowded logic has no unit in its names.
   * - ``route_adjustments`` Metal4
     - 0.15
     - 0.10
     - The last track was vertical, in the gcell at (1,397, 720) um where the north edge's ports
       come down past the program staging pair. Metal4 is 28% used.
   * - Keep-out east of the program staging pair
     - none
     - 12 um wide, up to the core's north edge
     - Clears the Metal2 part of that track, since no cell pins land beside the macro.
   * - ``route_overflow_limit``
     - none
     - 0
     - The first layout was detail-routed with one track over. The global route stage now stops
       on any overflow, writes ``8_grt_overflow.odb`` and a short ``grt.rpt``, and leaves no
       ``8_grt.odb`` for detailed routing.

The gate stopped the stage five times while these settings were found. Setting the shares before
placement, so that the placer would judge routability with them, cleared the placement's route but
left 9 tracks after the repairs and was dropped. The keep-out and the Metal4 share were not tried
apart. The closing layout's route has no overflow, its tightest area at 99% of what detailed
routing can fill, and the layers are 28% to 37% used.

Wires and setup margin
----------------------

Sign-off extracts with the same rules file as the flow, and then writes the slow corner's SPEF
with a capacitance unit of 1.12 and the fast corner's with 0.88, because the kit's rules are
nominal. The first layout's flow read 1.0 at both corners, and that factor made most of the gap
between the two views. Gaps are on the endpoints under 1 ns at sign-off, slow corner.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Endpoints
     - Largest gap (ns)
     - Mean gap (ns)
     - Worst flow / sign-off (ns)
   * - Run 28, flow's nominal extraction against sign-off
     - 75
     - 0.667
     - 0.446
     - +0.934 / +0.278
   * - Run 28, flow against sign-off's wires read at 1.0
     - 75
     - 0.102
     - 0.026
     -
   * - Run 29, flow scaled by 1.12 against sign-off
     - 82
     - 0.123
     - 0.046
     - +0.438 / +0.337
   * - Run 29, flow's nominal extraction against sign-off
     - 82
     - 0.613
     - 0.341
     - +0.860 / +0.337

``wire_capacitance_scale`` is ``{slow 1.12 fast 0.88}``, and the routed views (the hold stage, the
final report and the watched paths) read their extraction through a copy of the SPEF with the
factor in ``*C_UNIT``. The 0.12 ns left is the difference between the two extractors, which the
flow can't remove. The estimates before routing stay nominal, because a capacitance set by corner
replaced the rules-based estimate in every scene (on the first layout, slow setup at global route
fell from +0.910 to -0.285 ns). ``setup_margin`` of 0.7 ns therefore covers the nominal gap of both layouts at the
clock tree and global route stages. ``make d32-gap`` writes both comparisons, ``gap.rpt`` and
``gap_nominal.rpt``.

Watched paths
-------------

``d32/paths.tcl`` reports the paths of the specification's section "Timing margins" after
placement, global route and the hold stage, and on a given SPEF. On sign-off's wires (slow corner,
setup):

.. list-table::
   :header-rows: 1

   * - Path
     - Run 28 (ns)
     - Run 29 (ns)
   * - Pick loop
     - +1.085
     - +0.680
   * - Urgent flags
     - +0.780
     - +0.974
   * - Pick to row address
     - +0.837
     - +0.367
   * - Die map write enable
     - +1.673
     - +1.713
   * - Descriptor queue read, high / low
     - +0.969 / +0.932
     - +1.008 / +0.842
   * - Read staging read, high / low
     - +0.904 / +0.960
     - +0.906 / +1.026
   * - Program staging read, high / low (``phy_clk``)
     - +11.72 / +11.12
     - +11.59 / +10.75

Run 28's worst path was the die map, from ``u_regs.cfg_die_mapped[30]`` in the register file's box
to the context flags, at +0.278 ns. Note that the first layout's watch at the final stage read
+3 to +4 ns, because the extraction never reached the timer. Extracted wires reach it only through
a SPEF file, which the watch now writes and reads back.

Power grid and scan
-------------------

The grid keeps the flow's strap settings (2.2 um wide, a pair every 75.6 um, no strap file), which
gives 50 straps of each net on the new outline from y = 3.56 to 949.00 um. ``make d32-feeds`` writes
the feed points of sign-off's IR-drop analysis from the final DEF, where TopMetal2 stripes every
160 um cross the straps, 250 a net. The measured drop is in the integration notes, section "The
32-die derivative".

The stitch stage needs no setting. It finds 84 synchronizer first stages, all named ``*sync*``,
and the chains of the specification's section "Scan chains".

Settings shared with releases 1.0 to 1.2
----------------------------------------

Three settings are new in ``flow/settings.tcl``, and each is empty by default.

.. list-table::
   :header-rows: 1

   * - Setting
     - Stage
     - With the default
   * - ``wire_capacitance_scale``
     - ``hold``, final report
     - The routed SPEF is read with ``read_spef`` alone, and the final report keeps its old
       extraction line
   * - ``route_overflow_limit``
     - ``grt``
     - The gate is skipped, and the overflow is read at the same point as before
   * - ``place_padding``
     - ``place``
     - The padding loop runs over an empty list

With these defaults the shared scripts issue the same commands as before, and releases 1.0 to 1.2
set none of them, so their databases and GDS do not change. They were not rebuilt, and the
argument rests on reading the scripts. ``setup_margin``, the strap settings and the route shares
were already settings, and each release keeps its own values. The floorplan check takes the queue
master from ``FLOOR_QUEUE_MASTER``, whose default is release 1.0's 256x32, and the grade's gap
script keeps its view name and file name unless another view is asked for.

``make d32-floorplan-check`` holds the derivative to the same targets with the 512x32 queue
master. Without that master the check fails on the two queue macros, as it should.

Open points
===========

The east end of the core,
429 um past the descriptor queue, holds only the APB bridge and part of the register file, so its
rows stay mostly empty. The hold figures are taken with ideal clocks and mean little
before the clock tree.
