=====================================================
Release 1.5: sticky error bits as a metal-only fix
=====================================================

Release 1.5 adds two sticky bits to ``STATUS``, ``ADDR_ERROR`` and ``MAP_REFUSED`` (the interface
document, section "Sticky error bits (release 1.5)"), and builds them from release 1.4's spare
cells in the metal layers alone. Release 1.4 is the layout whose base layers the chip is built on,
so every cell stays where it is, fill included, and only Metal1 to Metal4 and Via1 to Via3 may
change. The RTL change is ``eco/eco2-rtl.patch`` on release 1.1's patched tree, and the bench
change is ``eco/eco2-bench.patch``. The stages run on release 1.4's final database in
``build/eco2`` (``eco2/``), and ``make eco2-gds`` builds them.

.. image:: eco2_region.png
   :width: 100%

The picture (``make eco2-picture``) shows the region of the register file with the 18 spares that
the fix uses in red, the spares left in pink, and the wires of the 44 nets that the fix routed,
by layer.

The logic
=========

The RTL sets ``ADDR_ERROR`` while the address that the bridge holds is not listed, and takes
``MAP_REFUSED`` from the bridge's held answer (``answer_error``) in the cycles after the request,
when the held direction is a write to a listed die map address. Both clear when ``STATUS`` is
written with a one in their bit. Taking the refusal from the held answer keeps the fix off the die
map refusal logic, which ends in release 1.4's worst setup paths, and it is why the request cycle
itself is left out: there the held answer still belongs to the access before.

We wrote the fix as a netlist of the spare kinds on release 1.4's net names
(``eco2/fix_netlist.v``), 16 gates and two flops:

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Cells
     - Count
     - Function
   * - ``read_gate_2/3``, ``read_mux_2/3``
     - 4
     - Read-back: the bridge's read data terms of bits 2 and 3 (``_14359_``, ``_14391_``) pass
       through a multiplexer that forces them low on a ``STATUS`` access with the bit set, which
       makes the answer register's bit read 1 on a read. The existing AOI in front of the answer
       register already gives 0 on every write.
   * - ``clear_request``, ``clear_write``, ``clear_bit2/3``
     - 4
     - Write one to clear: request, write, ``STATUS`` address and the data bit
   * - ``unlisted_1/2``, ``addr_hold``, ``addr_next``, ``addr_flop``
     - 5
     - ``ADDR_ERROR``: release 1.0's address-not-listed term, rebuilt from the four inputs of its
       AND4 (its own net runs on Metal5), or the bit held
   * - ``refused_after``, ``refused_answer``, ``map_hold``, ``map_next``, ``map_flop``
     - 5
     - ``MAP_REFUSED``: the held answer, a write to a listed die and no request this cycle, or the
       bit held

The plan reckoned with about 25 gates, nine of them for a ``STATUS`` address match. Release 1.4's
read multiplexer already has a full match of word 1 (``_14287_``), found by evaluating every
net in the address flops' fan-out over all 1,024 word addresses, so the fix taps it. A first
version built its own match from ``reg_addr[2]`` and ``reg_addr[3]``, and the extra load on those
flops cost the die map paths 0.145 ns of setup (run 39).

``eco2/fix_map.py`` chooses a spare for each cell by annealing the estimated wire, under these
rules:

* A NAND2 may be a NAND2, an AOI21 with B1 tied low or an OAI21 with A2 tied low. Every input that
  the fix does not use stays on its tie net.
* No tapped net, and no tie net of a chosen spare, reaches Metal5 or above, because any reroute of
  it would change a kept mask. Seven tie nets and several register file nets reach Metal5 and are
  left out.
* Fix flops are spares whose clock traces back to ``core_clk`` through buffers alone and whose
  reset traces back to the core reset. They are clocked in every cycle, so no clock pin moves, and
  the clock tree is kept whole. The APB-domain spares beside the bridge do not qualify.
* ``reg_wdata[3]`` feeds the die map refusal's compare, so its wire weighs four times.
* ``eco2/fix_avoid.txt`` lists spares that the route could not reach (``spare_117_oai0``, whose
  output pin the neighbours' wires cover).

The choice, ``eco2/fix_map.csv``, is committed with its generator. It uses clusters 116, 123,
124, 125 and 128, with ``addr_flop`` on ``spare_124_flop1`` and ``map_flop`` on
``spare_128_flop0``. ``eco2/fix_plan.py`` turns it into release 1.4's netlist with the spares
wired (``build/eco2/plan/patched.v``), the layout's pin changes and route list, and the mapping
report. Before the layout takes the edits, that netlist is proved equal to the patched RTL
(``build/eco2/plan/proved``).

.. list-table:: Nets of release 1.4 that the fix changes (``build/eco2/plan/reports/mapping.rpt``)
   :header-rows: 1

   * - Nets
     - Count
     - Loads
   * - Tapped: ``_14287_``, ``reg_req``, ``_10627_`` (``reg_write`` inverted), ``net2283``
       (``reg_wdata[2]`` buffered), ``reg_wdata[3]``, ``_26717_`` to ``_26720_``, ``eco1_037``,
       ``answer_error``
     - 11
     - 1 to 6 before, at most 7 after, against the limit of 8
   * - Read data terms whose answer register pin moved to the fix
     - 2
     - 1 before and after
   * - Tie nets that let go of spare inputs
     - 13
     - 8 before, 3 to 7 after
   * - New nets
     - 18
     - 1 to 2

The metal stages
================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - What it does
   * - edit
     - Locks every cell of release 1.4's final database (release 1.1's cells came out
       ``PLACED``), moves the 55 pins, and clears the wires of the 44 nets whose pins changed.
   * - route
     - ``eco2/fix_route.tcl`` reads the edited DEF in a scratch session, turns every other net
       into special wiring with exactly its shapes, and routes the 44 nets whole on Metal2 to
       Metal4. ``eco2/splice.py`` puts their wiring into the edited DEF, and
       ``eco2/fix_check.py`` fails if any line outside those nets differs or a new shape lies
       outside Metal1 to Metal4 and Via1 to Via3. The route takes seconds.
   * - final
     - Reads the spliced DEF, locks the cells and sets the spares dont_touch again (a DEF
       carries neither), writes the database, DEF and netlist, and runs the router's wiring,
       design rule and antenna checks on the whole layout.
   * - gds, masks
     - The GDS, and ``eco2/masks.py``, which compares release 1.4's and 1.5's GDS mask by mask.

The standard ECO route of release 1.1 reroutes each touched net whole, may move neighbours and
re-places fill, so it could not serve: it would change base layers and, through the nets that
reach Metal5, kept masks. Holding every other net as special wiring leaves the router no choice
but to add the new wires around them.

The mask comparison finds where two layouts can differ (top-level shapes, instances and cells)
and compares each layer's merged shapes there. A via whose Metal1 pad lies inside the pin below
changes no Metal1 polygon:

.. list-table::
   :header-rows: 1

   * - Masks
     - Changed polygons
   * - Metal2, Via1, Via2, Metal3, Via3, Metal4
     - 197, 98, 227, 171, 141, 62
   * - Metal1, Via4, Metal5, TopVia1, TopMetal1 and every base layer
     - none

The chip therefore needs six new masks.

What it costs
=============

Sign-off's ``[frozen]`` table on ``nce_eco2`` starts from release 1.4's final DEF and keeps ports,
pins, pin order, outline, placement, base layers and the clock tree, and the layers Via4, Metal5,
TopVia1 and TopMetal1. No cell is added, removed, moved or resized, and exactly the 44 nets of
the route list are rerouted.

``make eco2-cost`` compares every endpoint's slack and every register's clock arrival with
release 1.4's on sign-off's wires in five scenes (``build/eco2/reports/cost.rpt``):

* Worst setup at the slow corner falls from +0.917 to +0.901 ns, on the die map paths. Hold is
  unchanged at +0.085 ns.
* The largest change at a single endpoint is the answer register's bit 3, whose setup falls by
  0.571 ns to +2.942 ns, because its read data term now passes the fix's multiplexer.
* The fix flops' D pins have at least +3.5 ns of setup and +0.30 ns of hold.
* Clock arrivals move by at most 10.5 ps. No clock net was touched, so this is the coupling of
  the new wires in sign-off's extraction; we did not check it net by net.

Power and IR drop are sign-off's figures in the README. The fix's new nets pass sign-off's
antenna check.

What it does not do
===================

* The two fix flops are outside the scan chains, since a metal-only fix can't join one. Their
  scan pins stay tied, and the floorplan and scan check names them. The scan tests lose the
  observation of their D logic and the control of their state.
* The bench's cases of a served access cut by a reset accept either outcome, as the interface
  allows, and the reset cases saw only unserved cut accesses.
* No fix flop clock pin moved, so the spare map's fallback clock column was not used. It is
  regenerated under the spare plan's rules anyway (``build/eco2/spare_clusters.csv``).
