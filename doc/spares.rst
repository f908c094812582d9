===================================
Release 1.4: spare cells in the ECO
===================================

Release 1.4 puts 135 clusters of spare cells into release 1.1's routed database, so that a fix
found after the chip's masks are made can be built from them in the metal layers alone. Nothing
of release 1.1 moves or changes: its netlist, placement, clock tree, outline and pins stay, and
its wiring stays except where the router had to move a neighbour to make room. The RTL, the bench
and the sky130 reference are release 1.1's. The stages run on release 1.1's final database in
``build/spares`` (``spares/``), and ``make spares-layout`` builds them.

.. image:: spares.png
   :width: 100%

The picture (``make spares-picture``, from the layout that run 35 signed off) shows each cluster
framed in red with its number, and the spare flops in blue.

A cluster
=========

Every cluster holds the same 22 cells:

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 18 42

   * - Cell
     - Kind
     - Count
     - Width (um)
     - Use in a fix
   * - ``sg13g2_nand2_1``
     - ``nand``
     - 2
     - 1.92
     - logic
   * - ``sg13g2_nor2_1``
     - ``nor``
     - 2
     - 1.92
     - logic
   * - ``sg13g2_inv_1``
     - ``inv``
     - 2
     - 1.44
     - logic, and a register that resets to 1 is stored inverted with two of them
   * - ``sg13g2_a21oi_1``
     - ``aoi``
     - 1
     - 2.40
     - logic
   * - ``sg13g2_o21ai_1``
     - ``oai``
     - 1
     - 2.40
     - logic
   * - ``sg13g2_mux2_1``
     - ``mux``
     - 1
     - 4.80
     - logic
   * - ``sg13g2_xor2_1``
     - ``xor``
     - 1
     - 3.84
     - logic
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - ``buf``
     - 2 + 1
     - 2.40, 3.84
     - fanout and long wires (``buf0`` and ``buf1`` are buf_2, ``buf2`` is buf_4)
   * - ``sg13g2_dlygate4sd3_1``
     - ``delay``
     - 2
     - 4.32
     - hold repair
   * - ``sg13g2_antennanp``
     - ``diode``
     - 1
     - 1.44
     - antenna repair of a rerouted net
   * - ``sg13g2_sdfrbpq_1``
     - ``flop``
     - 2
     - 16.80
     - registers, clocked and reset already
   * - ``sg13g2_tielo``
     - ``tie``
     - 4
     - 1.92
     - holds the 32 tied pins, eight a tie cell

A cluster is 84.0 um of row, 317.5 um\ :sup:`2`. Each cell is named
``spare_<cluster>_<kind><n>``, for example ``spare_12_flop0``, so that a fix script finds it by
name. Every input of the gates, buffers and delay cells, and each flop's ``D``, ``SCD`` and
``SCE``, is tied low through one of the cluster's four tie cells, eight pins a tie net
(``spare_<cluster>_zero<n>``), so no tie net goes over the fanout limit of 8. The diode's pin is
left open, since a diode is no gate. Outputs are open. The flops are in no scan chain.

Count and places
================

The rule is that every logic cell has a cluster within 150 um, counted Manhattan from the cell's
centre to the mean of the cluster's cell centres, and a second one within the same reach, so that
a fix near any cell can draw on two clusters. A Manhattan reach of r covers a diamond of 2r\
:sup:`2`, and two-fold cover needs at least one cluster per r\ :sup:`2` = 22,500 um\ :sup:`2`. The
rows outside the SRAMs cover 1.87 mm\ :sup:`2` of the core, which bounds the count at about 83
clusters. The bound leaves out the edges: the logic spans the core's whole width, 3,266 um, and
its port buffers sit on the die's edges, where half of each diamond falls outside the block. The
plan's estimate of 80 took 1.82 mm\ :sup:`2` and no edges. The greedy search below is not
optimal either, and took 136.

``spares/plan.py`` chooses the places from release 1.1's final DEF:

#. The free sites are those under fill, outside the SRAMs and their 10 um halos. Nothing else
   is free.
#. The logic cells are binned on a 10 um grid, each bin needing two clusters in reach.
#. A place may take a cluster only where its 50 x 50 um neighbourhood holds twice a cluster's
   row length in free sites and room for two flops in runs of 16.8 um or more.
#. Greedily, the place that covers the most bins still short of two is taken, and the cluster
   is packed there, flops first and their tie cells next, each cell in the free run nearest the
   place within three rows and 30 um. A cluster whose mean lands more than 25 um from the
   place, or that covers less than half of what the place promised, is taken back. Coverage is
   counted from the packed cluster's mean, at a reach of 145 um, which leaves 5 um for the
   bins' size. The script fails if any logic cell ends over 150 um from its second cluster.
#. Clusters that every bin can do without are dropped, fewest covered bins first.

The search placed 135 clusters, 2,970 cells and 42,865 um\ :sup:`2`: 7.5% more cells than the
39,573 placed in release 1.1, and 1.6% of the core. No spare lies more than 38.3 um from its
cluster's mean. The coverage check (``make spares-coverage``, run 35) measures 147.4 um to the
nearest cluster, at an input buffer on the east edge (``input9397``), and 149.8 um to the second
nearest, at a buffer beside the program staging SRAMs. Of the 39,573 logic cells, 6,909 have
exactly two clusters in reach, 15,451 have three and 17,213 four or more. Where the logic is
dense and the free runs short, the search needs several clusters close together.

Clocks and resets
=================

Each spare flop is clocked and reset as a register of its domain, so that it holds 0 from reset
on and sign-off times it like any other. The plan script traces each clock tree from its port
through buffers, inverters and clock gates, and each reset tree from the domain's reset
synchronizer through buffers, inverter pairs and the test-mode bypass. Its domain is the one with the most registers within
150 um of its cluster, unless another domain's clock and reset nets are together more than 40 um
nearer.

The plan asked for a free-running leaf net with fewer than eight sinks. Release 1.1's tree was
built to the fanout limit of 8, and its free-running leaves have room for 16 more loads in all
(12 in the core domain, 3 in the PHY domain and 1 in the APB domain), against 270 spare flops. A flop on a net one or
two buffers above the leaves is clocked early by those buffers and delays every register below
the net, and the first trial, which let every flop join such nets, missed hold at the descriptor queue
SRAM's address by 0.35 ns and the typical clock slew limit by 118 ps (run 34). So each spare flop joins the
nearest leaf net with room that clocks no SRAM, free-running or behind a clock gate, with a
free-running leaf preferred within 20 um. It joins a free-running net one or two buffers above
the leaves, with a driver of drive 4 or more, only where that is 150 um nearer per level, and
such a net takes one spare at most. A later clock on a net takes hold from the paths that its
registers capture, so no net is taken that has a register below it with less than 0.12 ns of
hold. The hold comes from a timing session of its own on release 1.1's database at the fast
corner in both modes, on the flow's extraction (worst register +0.086 ns against sign-off's
+0.082 ns). The second candidate, without that rule, had lost 20 ps of hold (run 35). The
result:

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - Clock of the spare flops
     - Flops
   * - free-running leaf net
     - 14
   * - free-running net above the leaves, one spare each
     - 20
   * - leaf net behind a clock gate
     - 236

The clock pin is a median 52 um from the nearest pin of its net (90% within 294 um, at most
711 um). A flop's reset joins the nearest net of its domain's reset tree with room that drives
only resets, unless one that also drives reset buffers is 150 um nearer, because a load there
slows every reset behind those buffers: 170 flops are on nets that drive only resets and 100 on
the others. The reset pin is a median 187 um from its net (90% within 409 um, at most 818 um).
In all 332 clock and reset nets took a spare flop.
The spare map gives each flop's nets, and each cluster's nearest free-running clock net and reset
net of every domain with room for another load, with their distance.

Ties and wiring
===============

The plan asked for the tie nets in Metal1 and Metal2 inside their cluster. The router did not
keep to it. Metal2 runs north to south on this kit and Metal1 is taken by the cells' own pins and
rails, so a tie net that joins cells side by side needs a third layer. Three ways were tried on
the first layouts, which had 544 tie nets (run 34):

* The tie nets were routed globally in a pass of their own with Metal1 to Metal2 allowed. The
  global route ended 332 tracks over the adjusted capacity, and the detailed router took Metal3
  and above for 537 of the 544 nets.
* The same pass with Metal2 to Metal3 gave the same layers.
* Detailed routing limited to Metal1 and Metal2 reroutes every net of the block within those
  layers, and left 1,248,940 violations.

The tie nets were therefore routed with the router's layers, and 3 stay in Metal2, 486 reach
Metal3, 44 Metal4 and 7 Metal5 (the spare map's generator counts them). A tie net's wiring spans
a median 28 um (half-perimeter, 90% within 49 um, at most 185 um). Whether each pin hangs on a
branch of its own, so that cutting the branch frees that pin alone, was not checked. Holding
every other net as special wiring in a scratch session and routing only the tie nets in Metal1
and Metal2 was not tried.

The stages
==========

``spares_edit.tcl`` removes the fill under each spare and checks that only fill was there,
creates the cells at the plan's sites and locks them, routes the tie nets globally in a pass of
their own, then joins the flops to their clock and reset nets, takes the wires off those nets and
routes them globally again. Release 1.1's cells are never unlocked, and no placement, repair or
tree step runs, so nothing of release 1.1 can move or be resized. Every spare is set
``dont_touch``. The global route of the tie nets, held to Metal1 and Metal2, ends 238 tracks over the
adjusted capacity, and that of the joined nets 28, on edges with free tracks; no gate stops on
it here, since the detailed router takes other layers where it must (section "Ties and wiring").
``spares_route.tcl`` routes the new and joined nets in detail, with release 1.1's other wires in
place, moving some of them to make room, and stops on any violation or antenna fault. ``spares_final.tcl`` fills the sites beside the spares again (4,319 fill cells
removed, 1,345 placed), connects the supplies and writes the database, DEF and netlist. The
whole chain, the hold session and the plan included, takes about a minute and a half.

.. list-table:: Nets that the ECO routed (run 35)
   :header-rows: 1
   :widths: 60 15

   * - Nets
     - Count
   * - new tie nets
     - 540
   * - clock and reset nets that took a spare flop
     - 332
   * - release 1.1 nets that the router moved
     - 479
   * - all rerouted, as sign-off counts them (bound 1,432)
     - 1,351

Sign-off's ``frozen`` check compares the final DEF with release 1.1's and keeps ports, pins, pin
order, outline, clock tree, placement and logic, with the spares named under ``except``. It counts
2,835 cells added, because it counts the 135 antenna diodes as it counts fill, and 0 moved,
removed or resized. The bound on rerouted nets is the 872 new and joined nets and 560 of release
1.1's, above the 478 to 534 that the router moved in the trial layouts.

What the spares cost
====================

Sign-off compares release 1.4 with release 1.1 in run 35, and ``make spares-cost`` compares
every endpoint's setup and hold slack and every register's clock arrival in the five scenes that
sign-off times, on sign-off's extracted wires of both layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1
     - Release 1.4
   * - Worst setup slack, slow corner (ns)
     - +0.931
     - +0.917
   * - Worst hold slack, fast corner (ns)
     - +0.082
     - +0.085
   * - Largest loss of hold at an endpoint with under 0.2 ns in release 1.1 (ns)
     - 
     - 0.053, ``u_die_ctx.g_die[6].timer[7]`` scan input, +0.180 to +0.127
   * - Largest change of a data endpoint's setup slack, slow corner (ns)
     - 
     - -0.835, ``u_core_up_phy_sync.stage[0]``, +5.608 to +4.773
   * - Largest change of a reset pin's recovery slack, slow corner (ns)
     - 
     - -1.275, ``u_pg_stage.u_wr_gray_sync.stage[0][7]``, +16.57 to +15.30
   * - Largest change of a register's clock arrival, slow and fast corners (ns)
     - 
     - +0.113 and +0.044, ``u_die_ctx.g_die[6].timer[7]``
   * - Register clock pins whose arrival moved more than 5 ps, slow corner
     - 
     - 3,844 of 12,228 early and late arrivals
   * - Clock skew and worst clock pin slew, as sign-off reads them
     - 0.095 ns, 60 ps
     - 0.477 ns, 147 ps (limit 150 ps), both at spare flops
   * - Power on the workload (mW)
     - 13.81
     - 14.02, 5.66 of it in the clocks
   * - Static IR drop, worst rail
     - 0.043% (0.52 mV)
     - 0.044% (0.53 mV)
   * - Utilization, cells and SRAMs over the core
     - 56.0%
     - 57.6%
   * - Placed cells without fill
     - 39,573
     - 42,543

The spares cost far more than the plan's "few ps". The clock and reset nets that took a spare
flop drive a longer wire and one more load, so the registers on them see their clock or reset
later, and the router moved 479 of release 1.1's nets beside the new wires. The reset pins move
the most, with recovery slack to spare. The data endpoint that moved most takes the core domain's
reset view into the PHY domain, whose reset net took a spare. Hold, which the plan feared for,
came out 3 ps better than release 1.1's at the worst endpoint, because no clock net below which
a register has less than 0.12 ns of hold took a spare. The worst clock slew, 147 ps at typical
against sign-off's 150 ps, is at a spare flop at the end of a long stub.

A metal-only fix on this base
=============================

A metal-only change keeps every cell, fill included, where it is, and changes only wires and
vias. It can use the spares, reconnect pins of existing cells and cut nets. A fix of about 25
gates and 4 flops within 150 um of the logic that it joins finds two clusters in reach wherever
it lands: 20 logic gates, 6 buffers, 4 delay cells, 2 diodes and 4 flops, and 86% of the logic
cells have a third cluster in reach. The fix frees each spare input it needs by cutting that pin
off its tie net. The spare flops keep their clock
and reset, so a fix frees only their ``D``. Their scan pins stay tied, so the fix's flops are the
one place where scan coverage drops, and the change lists them. A flop that must join another
clock or reset net is moved to the nearest one with room that the spare map names. Each net that
the fix taps must stay within the fanout limit of 8.
