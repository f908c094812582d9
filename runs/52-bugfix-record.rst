=================================================================
52: Sign-off of releases 1.3.1, 1.6.1 and 1.7.1, figures recorded
=================================================================

Run 52 gave ``nce_d32``, ``nce_lp`` and ``nce_q1p`` a full sign-off each with ``--record`` on
run 51's final layouts, three side by side at ``-j 5``, and wrote their figures into
``runs/signoff.csv``. The bench then carried the first bench patch, before ``hold_credit`` and the
late-map case of the ``registers`` run, which change no layout and no figure that sign-off records.

.. code-block:: text

   SIGNOFF PASS nce_q1p: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nce_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nce_d32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nce_d32``
     - ``nce_lp``
     - ``nce_q1p``
   * - Setup, slow corner (ns), worst path
     - +0.748, ``u_seq.hold`` to ``flag_program[25]``
     - +0.359, ``u_cmd_in.skid[50]`` to ``g_die[6]``'s clock gate
     - +0.886, ``cfg_die_mapped[5]`` to ``g_die[0]``'s clock gate
   * - Hold (ns), fast corner
     - +0.080
     - +0.099
     - +0.099
   * - ``power_mw``, clock power (mW)
     - 16.671, 6.371
     - 8.565, 3.330
     - 8.765, 3.533
   * - Static IR drop, VDD and VSS
     - 0.103%, 0.094%
     - 0.034%, 0.033%
     - 0.034%, 0.033%
   * - Coverage of lines and branches
     - 99.63%, 99.08%
     - 99.64%, 99.12%
     - 99.65%, 99.14%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 28 of 30, 15 of 20
   * - Bench, twelve runs together
     - 52 s
     - 22 s
     - 22 s

The uncovered lines of every level include the new ``mapped_later`` branch of ``nce_die_ctx.v``
(lines 491 and 492), and the control draws of ``nce_lp`` and ``nce_q1p`` left its mutant alive
(``start_ok & usable`` stuck at 0), since no run of sign-off's list mapped a die after the reset
sequence. The late-map case at the end of ``registers`` was added for it and catches the mutant in
the simulator. The derivative's bench read 52 s at 32 dies against sign-off's 40 s, which sign-off
notes and passes.

The single-port derivative's pick loop reads +1.228 ns on sign-off's wires (``make q1p-paths``),
against release 1.7's +1.283 ns.
