=================================================================
53: Clean-checkout make signoff of 18cb79a, releases 1.0 to 1.7.1
=================================================================

Run 53 ran ``make signoff`` from a fresh clone of commit 18cb79a, with the build folder new and
empty, on a machine that also carried CI's last minutes and the extra DRC of run 54. It took
2 hours 18 minutes (137.8 min) and ended with exit 0.

Every layout was rebuilt. The final DEFs of releases 1.0 to 1.5 are byte-equal to run 44's and run
48's (a07411d1..., 9d6f7249..., b85c2a50..., 08827bd2..., 0cfc0e38...), and those of releases
1.3.1, 1.6.1 and 1.7.1 to run 51's (c932dc69..., 3f1704d8..., 9909d55b...). Every own check and
failing case behaved as it must, the bug tests among them:

.. code-block:: text

   bugfix-bench: every run passes on the fixed trees of d32 lp q1p
   bugfix-bench-case: every run fails on every tree without the fix, as it must

Every IHP level gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS nce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_130mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_d32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nce_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nce_q1p: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views of every release, the SPEF comparisons, the power tables of releases 1.6.1 and
1.7.1 against 1.5 and 1.6.1, and release 1.7.1's watched paths and gap passed after them.

The sky130 references were OPEN only by the one ``tool:`` row, as in every earlier run.

Sign-off of the fixed levels now runs the ``registers`` run with its late-map case. That covered
the ``mapped_later`` branch (release 1.3.1's lines rose from 99.63% to 99.75%), but release
1.6.1's draw put its mutant on die 9 (``start_ok & usable`` stuck at 0 in ``g_die[9]``), and the
case mapped die 4 alone, so the mutant survived. Release 1.7.1's draw did the same
(``g_die[9]``, mutant 105). Commit 7491065 makes the case map every die late, the even dies in one
round and the odd ones in another, and nothing else. Its bench was then put to sign-off's lock,
design, bench, coverage and mutant checks for the three levels on run 52's build, which the clean
checkout's trees equal apart from that case. Both mutants were then caught:

.. code-block:: text

   nce_lp   mutants 96.667 % (29 of 30), control 95 % (19 of 20)
   nce_q1p  mutants 93.333 % (28 of 30), control 80 % (16 of 20)
   nce_d32  mutants 96.667 % (29 of 30), control 95 % (19 of 20)

No clean checkout of 7491065 was run end to end. Its layouts, netlists and every check other than
those five read no file that the change touches.

The figures of the three fixed levels, the mutants and coverage with the final bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nce_d32``
     - ``nce_lp``
     - ``nce_q1p``
   * - Setup, hold (ns)
     - +0.748, +0.080
     - +0.359, +0.099
     - +0.886, +0.099
   * - ``power_mw``
     - 16.67 mW
     - 8.56 mW
     - 8.77 mW
   * - Static IR drop, VDD (new feed points for ``nce_d32``)
     - 0.103%
     - 0.034%
     - 0.034%
   * - Coverage of lines and branches
     - 99.75%, 99.23%
     - 99.76%, 99.27%
     - 99.77%, 99.28%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 16 of 20
   * - Bench, twelve runs together (run 53)
     - 34 s
     - 17 s
     - 19 s

The survivors with the final bench are release 1.6's and 1.7's: ``g_die[14].kind`` never reset,
``state == S_UNINIT`` stuck at 1 in ``g_die[3].starting`` and, for release 1.7.1, the response
FIFO's write pointer synchronizer never reset, bit 3 of the walk's chip enable count, ``slot_write``
stuck at 1 in ``g_die[7]`` and ``core_up_phy`` inverted in the PHY side's flush.
