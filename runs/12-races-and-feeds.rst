============================================================
12: Clean checkout with the races run and the IR feed points
============================================================

Run 12 repeated ``make signoff`` from a fresh clone of commit ecbdf52, as run 11 did, after four
changes that reach sign-off: the ``races`` bench run, which catches three of the five mutants that
had survived, the bench at 8 and 32 dies, feed points for the IR drop where the chip's TopMetal2
stripes cross the block's straps, and a goal that holds the block to 0.5% of drop. The layout
scripts did not change, and the layout gave the same figures as runs 10 and 11.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: survivor 23 (all): rtl/nce_die_ctx.v:555: u_die_ctx.g_die[14].kind is never reset
           note: survivor 98 (control): rtl/nce_die_ctx.v:306: 'state == S_UNINIT' stuck at 1, ...
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Mutants caught, all modules
     - 93.3% (28 of 30)
     - 96.7% (29 of 30)
   * - Mutants caught, control logic
     - 85% (17 of 20)
     - 95% (19 of 20)
   * - IR drop, worst rail
     - 0.040% (0.48 mV), fed along every strap
     - 0.043% (0.52 mV), fed at stripes every 160 um
   * - Bench runs at 16 dies, and at 8 and 32
     - 11, none
     - 12, 24 of 24 pass

The worst paths, latencies and slacks of ``make paths`` were the same as in run 11, line for line,
and so was the placement picture.

The run did not give a release. The hand-off's report of the bench on the sky130 netlist listed
11 runs where the IHP level has 12: the reference's design file had not been given the ``races``
run. The bench is the same file for both kits, so the reference ran a shorter list than the port
requirement asks for. The list was mended in commit ebb3637 and the run repeated as run 13, which
also shares one text reader among the hand-off scripts.
