===========================================================
51: The bug fixes, new layouts of releases 1.3, 1.6 and 1.7
===========================================================

Run 51 laid out the three delivered levels again with ``bugfix/bugfix-rtl.patch`` last in their
RTL patches: the 32-die derivative (``nce_d32``, release 1.3.1), the low-power base revision
(``nce_lp``, release 1.6.1) and the single-port queue derivative (``nce_q1p``, release 1.7.1). Each
is a new run of the level's own flow from its new synthesis, with the level's settings, and every
stage ran from the floorplan on. A layout took about two minutes to GDS at 8 threads and a full
sign-off about 20 minutes at ``-j 7``, two at a time.

The faults
==========

A program's bus sequence broke into a read's bus hold in two ways. The sequencer started a
program on ``program_next``, which it had registered a cycle before a codeword's DOUT entry could
set the hold, so a program whose first codeword reached the staging buffer between the codeword
pick and that entry went out between the read's codeword 0 and codeword 1. The bench's
``hold_program`` run shows it for every program whose data comes one or more core cycles after
the credits that start the page:

.. code-block:: text

   ERROR bench: program data ready 1 cycles after the credits: 80h on chip enable 7 at 2018937.1 ns
   breaks into the hold of die 0's page, from its first data-out at 2008138.1 ns to its last
   codeword at 2181967.1 ns

A first fix added the hold to ``start_program``. A reading of every path that starts a sequence
or a pick then found the second way. The hold ended once the page's codewords had started on the
decoder port, without a look at the credits, and a credit returned in the cycle or two before
that was still in the read stage's count. In a simulation outside the bench, with every credit
returned 1,105 to 1,108 core cycles after its codeword, the program's 80h to 10h came between
codewords 1 and 2 on the first fix as on the released RTL. The hold now also waits while a credit
is returned, counted or free. Picks, polls, the reset walk, urgent reads and the second page of a
pair were read the same way and need nothing, because ``pick_ready`` keeps every pick out of the
cycle after a codeword or a pick.

A die left ``S_UNINIT`` only in the cycle in which the reset sequence started, so a die mapped
after it took descriptors and never issued them:

.. code-block:: text

   ERROR bench: die mapped beside a die of its chip enable: no completion for the program and read
   of die 4 within 500 us of CTRL.ENABLE, the die was mapped after the reset sequence

Such a die now goes to ``S_IDLE`` once ``start_ok`` is set, with no FFh and no poll, and the term
also opens the entry's clock gate. The bench's reference model had kept such a die waiting for an
FFh, and the bench patch lets it take work.

Layouts
=======

The derivative's first layout stopped at the global route, which left 13 tracks over the adjusted
capacity on 13 edges, all with free tracks, where the stage allows none. The edges lay in two
columns at x = 2,178 and 2,250 um inside the scheduler's box, which are the columns of two VSS
straps, whose via stacks take horizontal tracks on every row. Each try below ran the whole
layout on that netlist, the first fixed one:

.. list-table::
   :header-rows: 1

   * - Metal3 share
     - Metal5 share
     - Other change
     - Edges over the adjusted capacity
   * - 0.30
     - 0.10
     - none (release 1.3's settings)
     - 13
   * - 0.25
     - 0.10
     -
     - 6
   * - 0.20
     - 0.10
     -
     - 8
   * - 0.30
     - 0.10
     - placement density 0.52 for 0.55
     - 15
   * - 0.25
     - 0.05
     -
     - 1
   * - 0.25
     - 0.00
     -
     - 4
   * - 0.25
     - 0.05
     - scheduler's box at 0.45 for 0.50
     - 3

The shares of 0.25 and 0.05 gave the fewest, and a run with the gate lifted routed that layout
with no router violation. On the final netlist, with the credit term, they leave no edge over the
adjusted capacity, so the gate of 0 stays and the two shares are the derivative's settings now.

Sign-off of that layout then failed slew on four pins of one net:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst _057465_/A 2.525 ns (at most 2.507),
   _056557_/A 2.525 ns (at most 2.507)

The net is the inverse of ``test_mode``, driven by an ``sg13g2_inv_1`` at (2,284, 514) um and
running 1,600 um to loads between x = 663 and 2,256 um. Case analysis hides it from the flow's
timer, as on release 1.7's layout B (run 47), so the derivative's settings now name ``test_mode``
for the hold stage's pass on the routed wires, which resized 12 cells and put 35 buffers on 22
nets.

The low-power base revision and the single-port queue derivative ran their flows unchanged. Their
global routes left 24 and 8 tracks over the adjusted capacity, all with free tracks, and the
detailed routes ended with no violation.

Results
=======

Each level's first full sign-off on these layouts failed only the record check, whose figures
the new layouts move (release 1.7's power, release 1.6's wire length, release 1.3's setup slack and
wire length), and run 52 recorded them.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - ``power_mw``
     - Clock power (mW)
     - Cells (um2)
     - Global route, tracks over the adjusted capacity
   * - ``nce_d32``, release 1.3 (run 29)
     - +0.339
     - +0.088
     - 16.55
     - 6.25
     - 1,100,210
     - 0
   * - ``nce_d32``, release 1.3.1
     - +0.748
     - +0.080
     - 16.67
     - 6.37
     - 1,097,013
     - 0
   * - ``nce_lp``, release 1.6 (run 43)
     - +0.229
     - +0.083
     - 8.65
     - 3.40
     - 724,247
     -
   * - ``nce_lp``, release 1.6.1
     - +0.359
     - +0.099
     - 8.56
     - 3.33
     - 731,201
     - 24
   * - ``nce_q1p``, release 1.7 (run 47, layout D)
     - +0.983
     - +0.094
     - 7.97
     - 2.79
     - 739,655
     - 4
   * - ``nce_q1p``, release 1.7.1
     - +0.886
     - +0.099
     - 8.77
     - 3.53
     - 750,583
     - 8

The single-port derivative's power rose by 0.79 mW, all but 0.05 mW of it in the clock tree,
which has 1,404 cells against layout D's 1,244. Layout C of run 47 had 1,438 and drew 3.60 mW,
so the tree's size moves with small changes of placement. That stays open, as in release 1.7.
The derivative's outline grew by one row to 3,804.96 x 956.34 um, because its rule takes the
synthesized area, and its feed points moved with the outline (``make d32-feeds``).

What was not checked
====================

* The first two fixes were laid out once for release 1.7 and the derivative, before the credit
  term. Those layouts were judged at global route and after routing, and not signed off.
* The bench patches' three new runs are outside sign-off's list, which takes twelve at most. They
  run in ``make bugfix-bench`` and the levels' bench-at-sizes targets, on the RTL only.
* No extra DRC with the kit's extra rules was run on the new GDS files.
