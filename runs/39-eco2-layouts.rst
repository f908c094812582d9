====================================================
39: The metal-only fix on release 1.4, four layouts
====================================================

Run 39 built release 1.5 on release 1.4's final database (DEF 08827bd2..., rebuilt byte for byte
in the working build) four times, with a full sign-off of ``nce_eco2`` on the second, third and
fourth, the last with ``--record``. Each layout took under a minute from the plan to the GDS;
the route itself takes seconds.

Layout A: the fix's own ``STATUS`` match
========================================

The first fix netlist had 20 gates: the plan's full match of word 1 built from
``reg_addr[2]``, ``reg_addr[3]`` and three decode nets, then the read-back, clear and set terms.
It routed 54 nets, and sign-off failed only ``record``, which asks for a first recorded run. The
worst setup path had moved:

.. code-block:: text

   u_apb_bridge.reg_addr[2]$_DFFE_PP0P_/Q   0.4515  2.1415   (4 loads, 27.8 fF)
   fanout11231/X                            0.5520  2.6935
   ...
   u_regs.cfg_die_ce[47]$_DFFE_PP0P_/D              8.9150
   slack (MET)                                      0.7728

The address flops start the die map's write enable paths, release 1.4's worst, and the fix's
taps on them added a load and a longer wire: worst setup fell from +0.917 to +0.773 ns. Every
net in the address flops' fan-out was then evaluated over all 1,024 word addresses, and
``_14287_``, a net of the read multiplexer, turned out to be exactly word 1. With it the fix
needs no address tap and no match of its own.

Layout B: 16 gates, a spare out of reach
========================================

The new fix netlist has 16 gates. Its route stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for spare_117_oai0/Y (sg13g2_o21ai_1).

With every other net held, the neighbours' wires covered the spare's output. The spare went on
the mapper's avoid list (``eco2/fix_avoid.txt``) and the map was drawn again.

Layout C: the clock rule's spacing
==================================

The third layout routed 44 nets with no violation and passed every sign-off check but
``record``: setup +0.903 ns, hold +0.085 ns. A read through the final stage's log then turned up
this warning from the router:

.. code-block:: text

   [WARNING DRT-9801] Metal lies inside the spacing of a non-default rule at 8 places; the first
   is of net clknet_6_18_0_core_clk.

Held as special wiring, the clock nets had lost their non-default rule's double spacing in the
router's eyes, and the fix's Metal3 and Metal4 wires came within 220 to 280 nm of two clock nets.
Sign-off's ``routing`` check holds such nets to the LEF's spacing only, so it passed. The route
stage now puts a blockage round each clock wire near the fix, as much wider as the rule's spacing
exceeds the layer's, and the final stage fails on any such place. Run on this layout's spliced
DEF, the final stage failed with 8 places, as it must.

Layout D: the release candidate
===============================

.. code-block:: text

   fix route: 119 blockages keep the clock rule's spacing
   fix route: 0 violations left, 0 overlaps of held wires on branch pins, and 229 between held
   wires and blockages
   fix check: only the 44 listed nets changed, all on Metal1 to Metal4 and Via1 to Via3
   Places inside a non-default rule's spacing: 0
   Masks changed: 6 (Metal2, Via1, Via2, Metal3, Via3, Metal4)
   SIGNOFF PASS nce_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The 229 violations between held wires and the blockages exist only in the route's scratch
session, which the splice leaves behind. The final DEF is 0cfc0e38....

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Layout A
     - Layout C
     - Layout D
   * - Fix gates and flops, clusters
     - 
     - 20 and 2, 5
     - 16 and 2, 5
     - 16 and 2, 5
   * - Nets rerouted
     - 
     - 54
     - 44
     - 44
   * - Setup at the slow corner (ns)
     - +0.917
     - +0.773
     - +0.903
     - +0.902
   * - Hold (ns)
     - +0.085
     - +0.085
     - +0.085
     - +0.085
   * - Places inside the clock rule's spacing
     - 0
     - not counted
     - 8
     - 0
   * - Power (mW), IR drop
     - 14.02, 0.044%
     - 14.02
     - 14.02
     - 14.02, 0.044% (0.53 mV)

``make eco2-cost`` on layout D against release 1.4, on sign-off's wires: worst setup +0.901
against +0.917 ns on the die map paths, hold unchanged, the answer register's bit 3 down by
0.571 ns to +2.942 ns, the fix flops' D pins at +3.5 ns of setup and +0.30 ns of hold or more,
and clock arrivals moved by up to 10.5 ps. The hand-off's SPEFs equal sign-off's on all 40,498
nets at each corner. Not checked here: the kit's extra DRC rules (run 42),
and the clock arrivals' change net by net.
