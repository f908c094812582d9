===================================================
22: A stricter antenna reading of release 1.1's GDS
===================================================

The sign-off command's notes say that the kit's antenna deck passes most nets that a driver joins
only through a higher metal, because it counts any diode area on the finished net, and that
sign-off's own antenna check does not see them. Run 22 is a probe, not a project check: the kit's
antenna deck was read with two changes, in a run-time copy outside the repository: at each metal and
via, a net's ratio is counted with the connections up to that layer only, and the net is held to the
limit without a diode (ratio 200) unless more than 0.16 um2 of diode or driver diffusion joins it
through those layers. The kit's deck decides the diode once, on the finished net. KLayout ran it on
release 1.1's hand-off GDS of run 20 (``build/handoff/nce_top.gds``, top cell ``nce_top``).

.. code-block:: text

   categories read: Ant.a, Ant.c, Ant.b and Ant.e on Metal1 to TopMetal2, Ant.d and Ant.f on
   Via1 to TopVia2, Ant.g, Ant.h, Ant.i
   items: 0
   time: 13 minutes on one core, 2.3 GB

To see that the reading can fire, the same copy ran on two small layouts made for it: one
``sg13g2_inv_1`` whose input pin carries a 28 x 30 um Metal1 plate (about 3,500 times its gate
area of 0.24 um2), and the same cell with only a 2.6 um strip on the pin. The first gave 14 items
(``Ant.b`` on Metal1 and every layer above it), the second none.

So the ECO's rerouted nets and release 1.0's nets stand below the no-diode limit of 200 at every
layer, as far as this reading sees. The SRAMs are read as their GDS gives them, and nets across
the block's edge are the chip's to check with the LEF's antenna data (``doc/integration.rst``).
