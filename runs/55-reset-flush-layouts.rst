=========================================================================
55: Late PHY words after a core reset, layouts of releases 1.3.2 to 1.7.2
=========================================================================

Run 55 laid out the three delivered levels again with ``bugfix/reset-flush-rtl.patch`` after the
earlier fix in their RTL patches: the 32-die derivative (``nce_d32``, release 1.3.2), the
low-power base revision (``nce_lp``, release 1.6.2) and the single-port queue derivative
(``nce_q1p``, release 1.7.2). Each is a new run of the level's own flow from its new synthesis,
with the level's settings unchanged, at 8 threads. A layout took 2 to 3 minutes to GDS.

The fault
=========

After ``core_rst_n`` alone the PHY still returns the words of every data-out cycle that it took
before the reset. ``nce_phy_if`` counted those cycles through its flush, but dropped the returned
words only while the flush lasted, and a word that came back later went to the read staging
buffer as a word of the next codeword. The bench's new ``reset_late_words`` run shows it on the
released RTL with a 200 ns reset and every word returned 9 ``phy_clk`` cycles after its cycle:

.. code-block:: text

   ERROR bench: decoder beat 0 of codeword 0 of tag 02 die 3 read block 1 plane 0 page 1 is
   4c0e00000000e7fb, expected 1dd64c0e00000000
   ERROR bench: core reset with data-out words 9 cycles late: 2160 decoder beats after the reset
   differ from the page

With the fix, the count of words still owed is kept when the flush ends, and that many returned
words are dropped, data and status alike. On the released RTL a latency of 8 cycles passed and 9
failed, with one and two words owed when the reset ended.

Layouts
=======

The derivative's new synthesis came out at 996,891 um2 of cells, a little less than release
1.3.1's, and its outline rule gave 250 rows where release 1.3.1 had 251. The outline is release
1.3's again, 3,789.60 x 952.56 um, and its feed points were written again (``make d32-feeds``). The other two outlines are unchanged.
Every global route ended within the gate and every detailed route with no violation.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells synthesized (um2)
     - Rows
     - Global route, tracks over the adjusted capacity
     - Router violations
   * - ``nce_d32``
     - 996,891
     - 250
     - 0
     - 0
   * - ``nce_lp``
     - 609,110
     - release 1.1's outline
     - 28
     - 0
   * - ``nce_q1p``
     - 624,204
     - 209
     - 12
     - 0

A split net in the DEF
======================

A first full sign-off of each layout passed ``nce_q1p`` and ``nce_d32`` and failed ``nce_lp`` in
its parasitics check:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 679 s
           fail slow_1p08V_125C: 1 of 38958 loaded nets have no or partial parasitics
           (unrouted or open?): spare_107_zero0

The net ties nine inputs of spare cluster 107 low. The router's check, the flow's extraction of
the database and sign-off's LVS all see it whole, and so the GDS is right, but OpenROAD's
extraction of the written DEF leaves the D pin of ``spare_107_flop0`` apart. The DEF holds the
router's paths in the order of the database, one path a shape. At x = 2,411.52 um a Metal2
segment from y = 644.70 to 648.06 um, which ends on the flop's pin, comes before the collinear
segment from 640.50 to 644.70 um that leads to it, at a point where four segments and a via meet.
The same DEF with those two lines swapped read back with every net whole. Release 1.7's trial
layout E (run 47) had split another spare tie net in the same way, and its cause had not been
found.

The delivered levels now read their final DEF back after the hold stage, as ``make q1p-def-check``
does (``flow/def_repair.mk``), and write every net that it finds in more than one part again with
``flow/def_order.py``. That script writes the net's paths so that each one touches a path written
before it, starting a segment on the shared point, and compares the shapes before and after. The
rewritten DEF must then read back with every net whole, or the stage fails. Nets that read back
whole are left as they are.

.. code-block:: text

   FAIL net spare_107_zero0: 9 pins in 2 parts
   def_order: net spare_107_zero0, 21 paths written in connected order
   def repair: 1 nets of build/lp/final.def written again, every net reads back whole

The DEFs of ``nce_q1p`` and ``nce_d32`` read back whole and are byte-equal to those of their
first sign-off. Their GDS files were written again from the same DEFs and differ from the first
only in the time stamps of their records (1,396 bytes of 53.6 MB for ``nce_q1p``). The comparison
in ``def_order.py`` was seen to fail on a copy of the script that drops one shape ("the shapes
changed"), and an unknown net name fails.

What was not checked
====================

* Why OpenROAD's extraction of a read DEF does not join that order was not traced into its code.
  The repair is checked by the extraction itself, on every net.
* The frozen levels' flows are not changed, and their DEFs were not read back in this run.
* The new bench run ``reset_late_words`` runs on the RTL only (``make bugfix-bench``), outside
  sign-off's list of twelve. The short case at the end of ``core_reset`` runs in sign-off's
  bench, on the netlists too.
