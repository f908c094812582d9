=======================================
NAND channel engine: integration notes
=======================================

The engine ``nce_top`` is handed to the chip as one hardened, flat block on IHP SG13G2. It is a
strip of 3,275.52 x 824.04 um that sits between the ECC codec to the north and the next channel
engine to the south, with the PHY to the west and the APB bus to the east. It has one supply pair
and three asynchronous clocks, each with its own reset.

Views
=====

``make handoff`` builds every view of release 1.1 into ``build/handoff/`` from the ECO's routed
database (``make eco1-gds``, release 1.0's layout with the cells of the two changes added), and
the sky130 reference from the patched RTL. It ends with a check of what it wrote. Each view is
rebuilt when the content of its inputs changes. ``make handoff-1.0`` builds release 1.0's views
into ``build/handoff-1.0/`` from release 1.0's own database (``make gds``). Release 1.1 keeps
release 1.0's outline, pins, pin order, clock tree and the place of every cell, so the LEF of the
two releases is the same apart from its obstructions' detail, and the chip's floorplan and
wiring to the block need no change.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written from
   * - ``nce_top.gds``
     - Full layout, cells and SRAMs merged
     - A copy of the flow's merged GDS
   * - ``nce_top.lef``
     - Abstract with the outline, signal pins with their antenna data, supply straps, and
       obstructions on Metal1 to TopMetal1
     - The final database
   * - ``nce_top.v``
     - Netlist without fill cells, for simulation and timing
     - The final database
   * - ``nce_top_pg.v``
     - Netlist with every cell and its supply pins, for LVS
     - The final database
   * - ``nce_top_CORNER.spef``
     - Extracted wires, one file for each corner below
     - The final database, with the kit's extraction rules that the flow uses
   * - ``nce_top_CORNER.lib``
     - Timing model of the functional mode, one file for each corner below
     - The final database, the corner's SPEF and ``nce_func.sdc``
   * - ``nce_func.sdc``
     - The block's constraints of the functional mode, standing alone. Every port delay names a
       register clock pin as its reference. It leaves out the procs and comments of the source, and
       the library name of the driving cell.
     - ``constraints/nce_func.sdc``, read and written out in a session on the final database that
       is set up as the flow's own after the clock tree
   * - ``nce_shift.sdc``
     - The same for the scan shift mode
     - ``constraints/nce_shift.sdc``, in the same session
   * - ``sky130/nce_top.v``
     - Synthesized netlist of the sky130 reference, ss, 1.60 V, 100 C at 87.5 MHz. It has no layout,
       scan chains, clock tree or port buffers.
     - A copy of the synthesis output
   * - ``sky130/cells.rpt``
     - Cells and area of the reference by class, and the count of instances whose cell is neither a
       cell of the sky130 library nor one of the two SRAM macros
     - The netlist file, each cell looked up in the Liberty that the synthesis reads
   * - ``sky130/timing.rpt``
     - Worst setup and hold slack of each clock and path group at ss, 1.60 V, 100 C, with the worst
       paths. It is a synthesis-level figure with ideal clocks and no wires, and it leaves out the
       buffers that layout would add to high-fanout nets such as the resets.
     - A timing session on the netlist with ``constraints/nce_sky130_func.sdc``
   * - ``sky130/gatesim.rpt``
     - The sign-off verdict and every run of the bench on the reference's netlist. The runs on a
       final netlist are left out, since the reference is never laid out.
     - The sign-off's ``gatesim`` check of ``signoff/nce_sky130_eco1.toml`` (release 1.1) or
       ``signoff/nce_sky130.toml`` (release 1.0), run alone

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells and SRAMs
     - Wires
   * - ``slow_1p08V_125C``
     - Slow, 1.08 V, 125 C
     - Maximum, nominal resistance and capacitance times 1.11
   * - ``typ_1p20V_25C``
     - Typical, 1.20 V, 25 C
     - Nominal
   * - ``fast_1p32V_m40C``
     - Fast, 1.32 V, -40 C (the SRAMs' view is characterized at -55 C)
     - Minimum, nominal resistance and capacitance times 0.89

The SDCs in ``constraints/`` source ``/opt/signoff/sdc.tcl``, which places the port delays at the
mean clock arrival at the registers, and the chip team does not have that file. The hand-off SDCs
need no other file. They are written out after the flow's own session has read the sources, so each
port delay carries the register clock pin that the flow picked for its clock as ``-reference_pin``.
The budget then follows the clock arrival at that pin at every corner, as it does in the flow. The
driving cell is written without a library name, so that each corner's session finds it in its own
library. ``make handoff`` reads each SDC in a session that has only the hand-off netlist, the slow
SPEF and the kit's slow Liberty, and fails on any warning or error, on any ``source`` line, and on
any port whose arrival or required time there differs from that in the flow's session at the slow
corner.

The kit's extraction rules that the flow uses describe nominal wires only. The flow extracts once
and scales the units of the SPEF for the two outer corners. The factors come from the kit's separate
minimum and maximum rule sets, which on this layout give about 11% less and 11% more resistance and
capacitance than their own nominal set.

Each timing model is written in a session that has only its own corner loaded, because with
several corners loaded every model gets the slow corner's clock-to-output delays. The models are
written from ``nce_func.sdc`` with its ``set_driving_cell`` line removed. Otherwise the assumed
driver would be counted into every arc from an input, and the chip would count its real driver
again. Note that the models hold the block's clock insertion delay, so a chip that times the block
by its Liberty model must not add that delay once more. The shift mode has no model. Scan shift is
timed at the chip on the netlist and SPEF with ``nce_shift.sdc``.

Outline and pins
================

Every signal pin is on the die edge, on the layers below. Pins stand every 2.4 um on the north
edge and every 2.52 um on the others, alternating between the two layers of their edge. The south
edge has no pins, so the next engine can abut it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
   * - North
     - ``ecc_``, ``core_rst_n``, ``core_clk``, ``cmd_``, ``cpl_``
     - Metal2, Metal4
     - 254
   * - West
     - ``phy_``, with ``phy_clk`` and ``phy_rst_n``
     - Metal3, Metal5
     - 47
   * - East
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``apb_``, with ``apb_clk`` and
       ``apb_rst_n``
     - Metal3, Metal5
     - 105
   * - South
     - None
     -
     - 0

The clock pins are placed for short trunks on the chip side. ``core_clk`` is on Metal4 at
x = 1,638.72 um on the north edge, ``phy_clk`` on Metal5 at y = 413.70 um on the west edge and
``apb_clk`` on Metal5 at y = 444.78 um on the east edge.

Signals inside the block use Metal1 to Metal5, and TopMetal1 carries only the supply straps. The
abstract blocks Metal1 to TopMetal1 over the whole block, so the chip can cross it on TopMetal2
alone.

Supply
======

The block has one supply, ``VDD`` at 1.2 V nominal, and its ground ``VSS``. Both are pins on
TopMetal1 as straps 2.2 um wide that run north and south from y = 3.56 um to y = 820.48 um, one
``VDD`` and one ``VSS`` strap every 75.6 um, 43 of each. The chip's grid reaches them with
TopMetal2 stripes running east and west and a via wherever a stripe crosses a strap of its own
net. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside the block, and ``VSS!`` to
``VSS``.

The specification limits the static IR drop to 3% of the supply on each rail, and that limit
covers the chip's grid and the block's grid together, since their drops add. It is shared out as
below. The block's part runs from the points where the chip's TopMetal2 stripes cross its straps
down to its cells, and the chip's part from its pads down to those points.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget, each rail
     - Measured
   * - Block, from the TopMetal2 crossings to the cells
     - 0.5% (6 mV)
     - 0.043% (0.52 mV), sign-off run 13
   * - Chip, from the pads to the TopMetal2 crossings
     - 2.5% (30 mV)
     - Not known here
   * - Both
     - 3% (36 mV)
     -

The block draws 13.8 mW in the bench's sustained workload at the typical corner (sign-off run 13),
which is 11.5 mA on ``VDD`` and the same on ``VSS``. The four engines of a chip together draw
46 mA on each rail. The block's share is small because its current is small and its straps are
short. Sign-off measures it with the feed points at the crossings of TopMetal2 stripes of each
net every 160 um (``VDD`` at y = 92, 252, 412, 572 and 732 um, ``VSS`` half a pitch above), so the
chip's stripes must be at least that dense over the block. The 0.5% then leaves a margin of about
ten times the measured drop for a busier workload than the bench's. The goal on the block's share
stands in its sign-off configuration, so a layout that breaks it fails sign-off.

Clocks and port budgets
=======================

The three clocks are asynchronous to each other, and every crossing is synchronized inside the
block. A budget below is the time that the chip's logic may take outside the block, from the
launching clock edge to an input pin, or from an output pin to the capturing edge. It counts from
the mean clock arrival at the block's registers, not from the clock pin, so the chip's tree
should reach the clock pin early by the block's insertion delay. Minimum input and output delays
are 0 ns, and the hold uncertainty is 0.05 ns on every clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup uncertainty (ns)
     - Ports
     - Budget outside (ns)
   * - ``core_clk``
     - 8.695
     - 0.261
     - ``ecc_``
     - 3.5
   * - ``core_clk``
     - 8.695
     - 0.261
     - ``cmd_``, ``cpl_``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - 4.8
   * - ``phy_clk``
     - 20.0
     - 0.6
     - ``phy_``
     - 8.0
   * - ``phy_clk``
     - 20.0
     - 0.6
     - ``phy_rst_n``
     - 4.8
   * - ``apb_clk``
     - 25.0
     - 0.75
     - ``apb_``
     - 12.5
   * - ``apb_clk``
     - 25.0
     - 0.75
     - ``apb_rst_n``
     - 4.8

A scan port takes the 4.8 ns budget of the clock of its chain. In the shift mode every clock runs
at 40 ns and every port has a budget of 10 ns.

The budgets assume inputs driven as by an ``sg13g2_buf_4`` and these loads on the outputs: 10 fF
on ``ecc_``, 15 fF on ``phy_``, and 20 fF on ``cmd_``, ``cpl_``, ``apb_`` and ``scan_out``.

The clock latency from each clock pin to the block's registers is given below as the earliest and
latest arrival at a register clock pin. It is read by ``make paths`` on the wires that sign-off
extracted from release 1.0's layout (run 13 in ``runs/``), with the cell views that sign-off
uses, and ``make eco1-paths`` reads the same figures on release 1.1's (run 16), whose clock tree
is release 1.0's. The Liberty models hold the same delay on the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk``
     - 5,350
     - 1.25 to 1.71
     - 0.79 to 1.10
     - 0.53 to 0.78
   * - ``phy_clk``
     - 682
     - 1.24 to 1.69
     - 0.79 to 1.08
     - 0.53 to 0.75
   * - ``apb_clk``
     - 90
     - 0.55 to 0.63
     - 0.35 to 0.40
     - 0.24 to 0.27

Resets
======

Each clock has an active-low reset (``core_rst_n``, ``phy_rst_n``, ``apb_rst_n``). A reset is
asserted asynchronously and released through the reset synchronizer of its own domain, so the
chip needs no synchronizer of its own. Every reset must stay asserted for at least 8 cycles of its
own clock and at least 200 ns, so that the other two domains see it. The resets may come one at a
time, and what the reset of one domain alone does is given in the interface description. The path
from each reset pin to its synchronizers is bounded to one ``core_clk`` period, of which the
budget above leaves 3.9 ns inside the block.

``test_mode`` and ``scan_en`` must be held at 0 in functional operation. The 10 scan chains run
from ``scan_in`` to ``scan_out`` at 25 MHz under ``nce_shift.sdc``.

The 130 MHz grade
=================

Release 1.2 is a faster grade of release 1.1 for a chip whose core clock runs at 130 MHz. It has
release 1.1's function, registers and cycle counts, and a new layout made for ``core_clk`` at
7.692 ns. It takes release 1.1's place in the chip's floorplan unchanged: its outline, rows, pins,
pin order, SRAM places and TopMetal1 straps were read from release 1.1's final DEF.

``make handoff-130mhz`` builds its views into ``build/handoff-130mhz/`` from the grade's routed
database (``make 130mhz-gds``), with the same files, checks and corners as release 1.1's. Its
sky130 reference views are release 1.1's, since the RTL is the same. ``make 130mhz-lef-pins``
compares the grade's LEF with release 1.1's pin by pin: the macro's name, size and origin, and for
each of the 408 pins, supply straps included, its name, direction, use and every port shape. It
finds no difference in 492 shapes. Antenna data and obstructions follow the grade's own routing
and are not compared.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - The 130 MHz grade
   * - ``core_clk`` period and setup uncertainty
     - 8.695 ns, 0.261 ns
     - 7.692 ns, 0.231 ns
   * - ``phy_clk``, ``apb_clk``, shift mode
     - 20 ns, 25 ns, 40 ns
     - the same
   * - Port budgets outside the block
     - as in the table above
     - the same in ns, so the block's share of each ``core_clk`` port path is 1.0 ns shorter
   * - Reset pin to its synchronizers
     - 3.9 ns inside the block
     - 2.9 ns inside the block
   * - ``core_clk`` latency, slow, typical, fast
     - 1.25 to 1.71, 0.79 to 1.10, 0.53 to 0.78 ns
     - 0.99 to 1.83, 0.63 to 1.18, 0.43 to 0.82 ns
   * - ``phy_clk`` latency, slow, typical, fast
     - 1.24 to 1.69, 0.79 to 1.08, 0.53 to 0.75 ns
     - 0.97 to 1.70, 0.62 to 1.10, 0.42 to 0.77 ns
   * - ``apb_clk`` latency, slow, typical, fast
     - 0.55 to 0.63, 0.35 to 0.40, 0.24 to 0.27 ns
     - 0.56 to 0.63, 0.35 to 0.40, 0.24 to 0.27 ns
   * - Power in the bench's workload, typical corner
     - 13.8 mW, 11.5 mA a rail
     - 13.9 mW, 11.6 mA a rail
   * - Static IR drop of the block, worst rail
     - 0.043%
     - 0.051% (0.61 mV on ``VSS``)

The grade's latencies come from ``make 130mhz-paths`` on the wires that sign-off extracted (run 24).
The wider spread of ``core_clk`` is planned: the read staging SRAMs' clock pins are clocked early
and their 64 capture registers late, so that the SRAMs' read data has time to arrive. The port
registers stay within 0.06 ns of the mean arrival, and the budgets still count from that mean.

The completion timers tick every 0.985 us in the grade. Firmware must write the grade's timer
values before it sets ``CTRL.ENABLE``, as the interface description gives them in its section on
the 130 MHz grade. With the reset values, reads would be polled before tR.

The 32-die derivative
=====================

Release 1.3.2 is release 1.1's engine built for 32 dies, with a new layout and a new outline, and
the bug fixes of releases 1.3.1 and 1.3.2 (the release document). Its
function, clocks, resets and port budgets are release 1.1's, apart from what the interface
document's section "The 32-die derivative" lists: the 16 chip enables, the die beside the tag on
both ECC streams, and the die map. It does not fit release 1.1's place in the chip, so the chip's
floorplan and its wiring to the block must be redone.

Outline and pins
----------------

The block is a strip of 3,789.60 x 952.56 um (3.610 mm2), 34% larger than release 1.1, with the
same neighbours on the same sides. It is release 1.3's outline, and release 1.3.1's was one row
higher and 15.36 um longer. The specification derives it in its section "Outline and macro
rows". Pins keep release 1.1's edges, layers, pitches and order, and the south edge still has
none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
   * - North
     - ``ecc_`` with ``ecc_enc_req_die`` and ``ecc_dec_die`` (5 bits each), ``core_rst_n``,
       ``core_clk``, ``cmd_``, ``cpl_``
     - Metal2, Metal4
     - 264
   * - West
     - ``phy_`` with the 16-bit ``phy_ce_n``, ``phy_clk`` and ``phy_rst_n``
     - Metal3, Metal5
     - 55
   * - East
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``apb_``, with ``apb_clk`` and
       ``apb_rst_n``
     - Metal3, Metal5
     - 105
   * - South
     - None
     -
     - 0

``core_clk`` is on Metal2 at x = 1,895.52 um on the north edge, ``phy_clk`` on Metal5 at
y = 478.38 um on the west edge and ``apb_clk`` on Metal5 at y = 509.04 um on the east edge.

Firmware must keep each tag unique among the outstanding descriptors of its die only, and the
codec must key its pages by die and tag, as the interface document gives in its section "The
32-die derivative", "Tags".

Clocks
------

Periods, uncertainties, port budgets, loads and drivers are release 1.1's (table above). The
budgets count from the mean clock arrival at the block's registers, which sign-off gives for each
clock and corner on its own extraction of the layout (run 56):

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Mean arrival, slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk``
     - 8.695
     - 1.64
     - 1.05
     - 0.72
   * - ``phy_clk``
     - 20.0
     - 0.86
     - 0.54
     - 0.37
   * - ``apb_clk``
     - 25.0
     - 0.71
     - 0.45
     - 0.31

The ``core_clk`` tree reaches the core's flops over a core 16% longer than release 1.1's, whose
registers saw 1.25 to 1.71 ns at the slow corner. Sign-off reads a clock skew of 0.266 ns and
the port registers within 0.154 ns of the mean arrival. The shift mode has the same tree.

Supply
------

The supply pins are 50 ``VDD`` and 50 ``VSS`` straps on TopMetal1, 2.2 um wide and a pair every
75.6 um as before, running from y = 3.56 um to y = 949.00 um. Sign-off feeds them where TopMetal2
stripes of each net cross them every 160 um (``VDD`` at y = 156.28, 316.28, 476.28, 636.28 and
796.28 um, ``VSS`` 80 um above each), 250 points a net, so the chip's stripes over the block must
be at least that dense.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Derivative (release 1.3.2, run 56)
   * - Power in the bench's workload, typical corner
     - 13.8 mW, 11.5 mA a rail
     - 16.23 mW, 13.5 mA a rail, 5.95 mW of it in the clocks
   * - Static IR drop of the block
     - 0.043%
     - 0.104% (1.25 mV) on ``VDD``, 0.069% (0.83 mV) on ``VSS``

The drop stays a fifth of the block's 0.5% share. The derivative's workload programs and reads 32
pages where release 1.1's has 16, so the power figures are not a like-for-like comparison.

Views
-----

``make handoff-d32`` builds the derivative's views into ``build/handoff-d32/`` from its routed
database and GDS (``make d32-gds``), with the same files, corners and checks as release 1.1's:

* ``nce_top.gds`` and ``nce_top.lef``,
* ``nce_top.v`` without fill cells and ``nce_top_pg.v`` with every cell and supply pin,
* ``nce_top_CORNER.spef`` and ``nce_top_CORNER.lib`` at the slow, typical and fast corners,
* ``nce_func.sdc`` and ``nce_shift.sdc``, standing alone, written from the derivative's own
  constraints,
* ``sky130/nce_top.v``, ``sky130/cells.rpt``, ``sky130/timing.rpt`` and ``sky130/gatesim.rpt``
  from the derivative's own sky130 reference (``nce_sky130_d32``) and its gate simulation.

``make handoff-d32-cases`` runs the hand-off checks' failing cases on these views. Both ran in
the clean-checkout sign-off of the release (run 31), and the reference's gate simulation passed
its twelve runs on the synthesized netlist. Note that the hand-off SPEFs scale the nominal extraction by 1.11
and 0.89 at the outer corners, as for release 1.1, while sign-off and the derivative's own flow
scale the capacitance by 1.12 and 0.88.

Spare cells (release 1.4)
=========================

Release 1.4 is release 1.1 with 135 clusters of spare cells added to its routed database, so
that a later fix can be made in the metal layers alone. Its function, outline, pins, pin order,
clock table, latencies and port budgets are release 1.1's, and its LEF is byte for byte release
1.1's, so it drops into release 1.1's place in the chip with no change to the chip's floorplan or
wiring. Every cell of release 1.1 keeps its place. The spare cell document explains the plan and
the stages.

Where the spares are
--------------------

The clusters lie over the whole core, outside the SRAMs and their halos, so that every logic
cell has two of them within 150 um (Manhattan). ``doc/spares.png`` shows them with their numbers.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - A cluster
     - In all
   * - ``nand``, ``nor``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 270 each
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 270
   * - ``aoi``, ``oai``, ``mux``, ``xor``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - 135 each
   * - ``buf``
     - ``sg13g2_buf_2`` (``buf0``, ``buf1``), ``sg13g2_buf_4`` (``buf2``)
     - 3
     - 405
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 2
     - 270
   * - ``diode``
     - ``sg13g2_antennanp``
     - 1
     - 135
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``, clocked and reset
     - 2
     - 270
   * - ``tie``
     - ``sg13g2_tielo``, eight tied pins each
     - 4
     - 540

Each spare is named ``spare_<cluster>_<kind><n>`` and its tie nets
``spare_<cluster>_zero<n>``. Every spare is ``dont_touch`` and in no scan chain.

The spare map
-------------

``make spares-map`` writes the map from the final DEF, and the hand-off carries it. Its two files
are committed in ``spares/``, and ``make spares-map-check`` holds them equal to the built ones.

``spare_map.csv`` has a line for every spare cell:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``name``, ``kind``, ``master``, ``cluster``
     - the cell
   * - ``x_um``, ``y_um``, ``orient``
     - its placement origin and orientation
   * - ``domain``, ``clock_net``, ``reset_net``
     - for a flop, its clock domain (``core``, ``phy`` or ``apb``) and the nets on its ``CLK``
       and ``RESET_B``

``spare_clusters.csv`` has three lines for every cluster, one for each domain. Each gives the
cluster's mean place and the nearest free-running clock net and reset net of that domain that
can take another load under the fanout limit of 8, with their loads and their distance from the
cluster. ``leaf_level`` says whether that clock net drives registers (``leaf``) or only buffers
(``trunk``). Release 1.1's free-running leaves were nearly full before the spares, so most
clusters' nearest free-running net with room is a trunk. In the core domain it lies a median
57 um from the cluster, and in the PHY and APB domains a median 738 and 1,528 um. The table of
the release commit cffee97 named a net behind a clock gate in 311 of its 405 rows, because its
generator did not leave those nets out. The generator was corrected after the release (commit
"Spare map: the cluster table names free-running clock nets only"), and the committed table and
the hand-off's copy are the corrected ones. The per-cell map and the reset columns did not change.

Using the spares
----------------

A metal-only change keeps every cell, fill included, where it is. It can connect spare cells,
reconnect pins of release 1.1's cells and cut nets:

* A spare input is freed by cutting its branch off the tie net. The other pins of that tie net
  stay at 0.
* A spare flop needs only its ``D``. Its clock and reset are in place, and a flop that belongs to
  another domain is moved to the clock and reset net that the cluster table names. Its scan pins
  stay tied, so the fix's flops are in no chain, and the change lists them.
* A register that resets to 1 is stored inverted, with two spare inverters.
* Every net that the fix taps must stay within the fanout limit of 8.
* Release 1.1's cells are ``PLACED`` in the database, as the flow left them. A later change
  should set them ``LOCKED`` before any placement command, so that none of them moves.

Views
-----

``make handoff-spares`` builds release 1.4's views into ``build/handoff-spares/`` from its
routed database, with release 1.1's file names and checks, release 1.1's sky130 reference, and
the spare map. Its SPEFs differ from every earlier release's. They are OpenROAD's extraction of
the final DEF with the kit's rules, as sign-off extracts, and the slow and fast files scale the
capacitance alone by 1.12 and 0.88. ``make spares-spef-compare`` holds each of them to sign-off's
own extraction net by net, within 0.1% in total capacitance and resistance, and in run 36 every
one of the 40,480 nets agreed exactly. ``make spares-spef-case`` shows the comparison failing on
files written with the earlier releases' factors. The timing models are written from these
SPEFs, one corner a session.

The released views of releases 1.0 to 1.3 stay as released. Their SPEFs are the flow's own
extraction scaled by 1.11 and 0.89 in resistance and capacitance. On release 1.1 that
extraction gave each net 0.93 to 2.2 times sign-off's capacitance and 0.11 to 0.85 times its
resistance, because the flow's database carries a tenth of the LEF's via resistance. Timing
against those files is therefore not sign-off's timing.

Metal-only fix (release 1.5)
============================

Release 1.5 is release 1.4 with two sticky error bits in ``STATUS`` (the interface document,
section "Sticky error bits (release 1.5)"), built from 18 of release 1.4's spare cells in the
metal layers alone. Every cell, fill included, is where release 1.4 put it, and the outline,
pins, pin order, clock tree, latencies and port budgets are release 1.4's. The metal fix
document explains the logic and the stages.

For the chip
------------

Six masks change: Metal2, Metal3, Metal4, Via1, Via2 and Via3. Every base layer, Metal1, Via4,
Metal5, TopVia1 and TopMetal1 are release 1.4's, so a chip built on release 1.4's base layers
takes release 1.5 by a new set of those six masks. ``make handoff-eco2`` writes the views into
``build/handoff-eco2/`` with release 1.1's file names, and ``change_list.rpt`` there lists the
spares used with their places, every pin moved from net to net and the masks changed, for the
mask order.

Firmware that reads ``STATUS`` sees bits 3:2 set after an access that ended with
``apb_pslverr``, and must write them with ones to clear them. Release 1.1's firmware, which
reads bits 1:0 alone, works unchanged.

Scan
----

The two fix flops (``spare_124_flop1`` and ``spare_128_flop0``) hold the bits and are in no scan
chain. Their scan pins stay tied, so scan can neither set nor observe them, and the faults of the
16 fix gates that only they observe are not covered by the chip's scan test. The chains, their
lengths and their order are release 1.4's.

The spare map
-------------

The hand-off's ``spare_map.csv`` has one more column, ``used_by``, which names the fix cell that
took each spare, and is empty for the 2,952 spares left. Its cluster table gives the nearest
free-running clock net under the spare plan's own rules (at most two levels above the leaves, a
driver of strength 4 or more, no SRAM clock, 0.12 ns of hold below it and one spare a trunk net),
which release 1.4's table did not apply, so its clock columns differ from release 1.4's. A later
fix that needs a flop in another domain should take the clock net that this table names.

The low-power base revision (release 1.6)
=========================================

Release 1.6.2 is a new layout of release 1.5's function, written into the RTL with the bug fixes
of releases 1.6.1 and 1.6.2 (the release document), on release 1.1's
outline, pins, pin order, straps and feed points, so it drops into the chip's floorplan where
releases 1.1 to 1.5 sit. ``make lp-lef-pins`` compares its LEF with release 1.1's pin by pin.
Every port, register and port transaction is that of release 1.5's function with the same fixes,
cycle for cycle (the testbench document, section "The port trace (release 1.6)"). ``make handoff-lp`` writes the views into
``build/handoff-lp/`` under release 1.1's file names, with the spare map and the SPEF that
sign-off times.

Power and supply current
------------------------

.. list-table::
   :header-rows: 1

   * - Figure, typical corner, bench workload
     - Release 1.5
     - Release 1.6.2 (run 56)
   * - Power (sign-off's ``power_mw``)
     - 14.02 mW
     - 8.79 mW
   * - Mean current on each of VDD and VSS at 1.20 V
     - 11.7 mA
     - 7.3 mA
   * - Static IR drop, worst rail (the block's share is 0.5%)
     - 0.044% (0.53 mV)
     - 0.044% (0.53 mV)

Most of the saving is clocking: 49 clock gates on registers that hold their value in most
cycles (the power document). The current is the mean over the workload run. Sign-off counts the
SRAMs' access energy as if their enables were independent, which gives 0.23 mW for the six
macros. Counted as one access per enabled cycle, the SRAMs would draw about 1.9 mW, so the
chip's supply plan should allow about 10.5 mW (8.7 mA) for the block. This is an estimate from
the SRAMs' Liberty and the workload's enable duties, not a sign-off figure.

Clock gates and scan
--------------------

The new gates are ``sg13g2_slgcp_1`` cells behind ``nce_clock_gate``, with ``scan_en`` as test
enable like release 1.5's, so every gated register shifts in scan mode. Each gate is also open
while its domain's reset is asserted. Release 1.5's two sticky error registers are ordinary scan
flops now. The block has 10 chains: one of 90 flops on ``apb_clk``, eight of 667 or 668 on
``core_clk`` and one of 679 on ``phy_clk``. The spare flops are in no chain.

Clock tree
----------

The tree is built for about 130 ps of clock-pin slew at typical. Sign-off reads 122 ps at worst
(limit 150 ps), a core clock latency of 1.99 ns at the slow corner and a skew of 0.153 ns.

Spares
------

The 166 spare clusters have release 1.4's mix and names and are placed by the flow, so their
places differ from release 1.4's. The hand-off's ``spare_map.csv`` adds two columns to release
1.4's map: ``free_running`` (the flop's clock comes from a clock port through buffers alone) and
``reset_domain``. Of the 332 spare flops, 154 run free (124 on ``core_clk``) and 178 hang behind a
gate whose registers lie within 150 um. A fix that needs a core flop on a free-running clock
finds one within 150 um of every core-domain cell. In release 1.6 some spare flop resets came
from a reset net up to 712 um away, already routed, and this was not measured again on the later
layouts.

The smaller derivative (release 1.7)
====================================

Release 1.7 carries release 1.6's function, ports, registers and port budgets, with the
descriptor queue in one single-port SRAM, on an outline of its own. It does not drop into release
1.1's place in the chip's floorplan: the die, the pins' coordinates, the straps and the feed points
all change. ``make handoff-q1p`` writes the views into ``build/handoff-q1p/`` as ``nce_q1p.gds``,
``nce_q1p.v``, ``nce_q1p.lef``, ``nce_q1p_CORNER.lib`` and ``nce_q1p_CORNER.spef`` (the same files
also stand under release 1.1's names), with the spare map, the SDC files and the sky130 reference
netlist of release 1.7's RTL with its reports. The SPEF of each corner equals sign-off's.

Outline
-------

Release 1.7's outline is sized from its own synthesis by release 1.0's rule, and release 1.7.2's
synthesis, with the bug fixes, gives the same rows and sites. We take the cells
with every flop at its scan twin's size, add the macros, divide by 53%, and make a 4:1 core of
whole rows and sites, with margins of 4.80 um and 3.78 um around it.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Cells, 6,288 of the 30,653 at scan size
     - 624,204 um2
   * - Macros: four staging macros and the queue macro
     - 695,781 um2
   * - Core area
     - (624,204 + 695,781) / 0.53 = 2,490,539 um2
   * - Core height
     - sqrt(2,490,539 / 4) = 789.1 um, 209 rows of 3.78 um = 790.02 um
   * - Core width
     - 4 x 790.02 um, 6,584 sites of 0.48 um = 3,160.32 um
   * - Die
     - 3,169.92 x 797.58 um (2,528,265 um2)

The die is 170,895 um2 (6.3%) smaller than release 1.6's 3,275.52 x 824.04 um and stays 1,735 um2
under the locked ceiling of 2,530,000 um2. A 210th row would break the ceiling, and it comes at
about 633,700 um2 of cells. The floorplan check repeats this arithmetic from the scan stage's DEF
and fails unless the floorplan and the final layout have exactly these rows, sites and die.

Pins
----

Every pin is on release 1.1's edge and layer, and each edge keeps release 1.1's order. The pins
are spaced anew at 2.4 um along the shorter edges, so none keeps its release 1.1 coordinates, and
the chip must take them from ``nce_q1p.lef``. No pin is on the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - North
     - 254
     - ``ecc_``, ``cmd_``, ``cpl_`` from west to east, with ``core_rst_n`` and ``core_clk`` at the
       middle
   * - West
     - 47
     - ``phy_`` from south to north, ``phy_clk`` in their middle
   * - East
     - 105
     - ``scan_`` and ``test_mode``, then ``apb_`` from south to north, ``apb_clk`` in the middle
       of the APB pins

``core_clk`` is at x = 1,585.92 um and ``core_rst_n`` at 1,583.52 um, the slot west of it. The
middle of the north edge is at 1,584.96 um. ``make q1p-lef-pins`` checks the edges, layers and
order against release 1.1's LEF.

Grid and feed points
--------------------

The TopMetal1 straps keep release 1.1's pitch of 75.6 um and width of 2.2 um, 42 of each net
across the core. The chip's TopMetal2 stripes, every 160 um, cross them at the feed points that
``signoff/nce_q1p_feeds.toml`` lists, generated by ``make q1p-feeds`` from the final DEF: 168 for
VDD, on stripes at y = 158.79, 318.79, 478.79 and 638.79 um, and 168 for VSS at y = 238.79,
398.79, 558.79 and 718.79 um.

Power and supply current
------------------------

.. list-table::
   :header-rows: 1

   * - Figure, typical corner, bench workload
     - Release 1.6.2 (run 56)
     - Release 1.7.2 (run 56)
   * - Power (sign-off's ``power_mw``)
     - 8.79 mW
     - 8.23 mW
   * - Mean current on each of VDD and VSS at 1.20 V
     - 7.3 mA
     - 6.9 mA
   * - Static IR drop, worst rail (the block's share is 0.5%)
     - 0.044% (0.53 mV)
     - 0.042% (0.50 mV)

Sign-off counts the SRAMs' access energy as if their enables were independent, as for release
1.6. With one access per enabled cycle the staging buffers dominate as before, and the chip's
supply plan should allow about 9.9 mW (8.3 mA) for the block. This is an estimate from release
1.6's, not a sign-off figure.

Scan, clocks and spares
-----------------------

The block has 10 chains: one of 90 flops on ``apb_clk``, eight of 689 or 690 on ``core_clk`` and
one of 679 on ``phy_clk``. Sign-off reads a clock-pin slew of 113 ps at worst (limit 150 ps) and
a skew of 0.161 ns. The 156 spare clusters have release 1.6's mix. Of the 312 spare flops, 133 run
free, and 61 reset buffers (``reset_buffer_CLUSTER_DOMAIN``) give the spare flops of crowded
clusters a reset within 150 um, so no spare flop's reset stub is longer than 150 um and no net
that a spare joins has more than 8 loads.

What the views leave out
========================

Each view is exact for what it was made from, and the table below lists what it does not carry.
The figures that sign-off judged (run 13) come from its own extraction and timing, not from these
views.

.. list-table::
   :header-rows: 1

   * - View
     - Leaves out
   * - ``nce_top_CORNER.spef``
     - Corner rules. The kit's extraction rules describe nominal wires only, so the slow and fast
       files of releases 1.0 to 1.3 are the flow's nominal extraction with resistance and
       capacitance scaled by 1.11 and 0.89. Sign-off scales the capacitance alone of its own
       extraction, by 1.12 and 0.88, and release 1.4's files do the same (section "Spare cells
       (release 1.4)").
   * - ``nce_top_fast_1p32V_m40C.lib``
     - A fast SRAM view at -40 C. The kit characterizes its SRAMs at -55 C for the fast corner, so
       the model pairs cells at -40 C with SRAMs at -55 C, which makes the SRAM arcs slightly
       faster than at -40 C.
   * - ``nce_top_CORNER.lib``
     - The exceptions that name an end point inside the block, which are the bounds on the
       crossing paths into the synchronizers and the asynchronous FIFOs (``set_max_delay -ignore_clock_latency``). A port path that
       ends at a synchronizer may therefore read tighter at the chip than it is. The scan shift
       mode has no model.
   * - ``nce_func.sdc``, ``nce_shift.sdc``
     - The comments and procedures of the sources. Each port delay keeps the register clock pin
       that the flow picked as its reference, so the budget follows that register's clock arrival
       at every corner.
   * - ``nce_top.gds``
     - Density fill. The rows carry filler cells, but no metal or active fill is drawn and the
       density rules were not checked, so the chip's fill step must cover the block.
   * - ``nce_top.lef``
     - Every shape below TopMetal2, which it covers with obstructions. The chip can only cross the
       block on TopMetal2.
   * - ``nce_top.v``
     - Fill cells. ``nce_top_pg.v`` keeps them, with every supply pin, for LVS.
   * - ``sky130/*``
     - A layout. The reference is synthesized only, so its timing has ideal clocks and no wires,
       and it has no scan chains, clock tree or port buffers.

The views are as good as the routed database they come from. The README gives its sign-off state.
