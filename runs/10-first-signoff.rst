======================================
10: First full sign-off, and its fixes
======================================

The first whole sign-off run (``signoff run signoff/nce.toml``) read the layout of run 04, with the
bench and mutant work still in progress. It failed three checks:

.. code-block:: text

   FAIL  structure    fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input":
                      apb_paddr[0], apb_paddr[1], apb_penable
   FAIL  crossings    fail unlisted/func: 720 crossings with no [[crossing]] entry
   FAIL  slack        fail hold/func/fast_1p32V_m40C: -9.6e-05 ns (at least 0),
                      u_cmd_in.skid[24]$_DFF_P_/Q to u_desc_queue.u_ram_low.u_macro/A_DIN[24]

The hold miss into the descriptor queue's SRAM was the one that runs 05 to 09 mend with the hold
repair after routing. The crossings were listed in ``signoff/nce.toml``, each with its scheme and
reason. The two address bits below a word and ``apb_penable`` are listed as unread. A bridge that
used ``apb_penable`` to take an access only in its setup phase was tried, and the ``apb_reset`` run
then hung: an access whose setup phase falls inside an APB reset is never taken. The bridge keeps
taking an access in its first cycle with ``psel``.

The second run, on run 09's layout, failed one item of the crossing check:

.. code-block:: text

   FAIL  crossings    fail synchroniser/u_apb_bridge.ack_toggle: u_rd_stage.wr_gray[1] to
                      u_rd_stage.u_wr_gray_sync.stage[0][1]: stage 2 of 3 (u_rd_stage.u_wr_gray_sync.stage[1][1])
                      must feed one flip-flop of its own clock and nothing else, and feeds scan_out[1], ...

Chain 1 ended on the middle stage of a synchronizer, whose output then also drove ``scan_out[1]``.
The stitching kept only first stages off the chain ends. It now keeps every synchronizer stage off
them, and chain 1 ends on ``u_rd_stage.rd_bin[3]``. The layout was rebuilt from the stitching stage
on, with the same slack as run 09.

The third run, on commit 2a7a8dd, passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  crossings    10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS nce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off of commit 2a7a8dd
   * - Setup slack, slow corner
     - +1.039 ns
   * - Hold slack, fast corner
     - +0.082 ns
   * - Placed cells (no fill)
     - 39,274
   * - Utilization
     - 55.9%
   * - Power, workload run
     - 13.8 mW
   * - Static IR drop, worst rail
     - 0.04% (0.48 mV)
   * - Router violations, DRC markers
     - 0, 0

The DRC ran without the kit's extra rules, as a release does above 10,000 cells. The IR drop is
taken with the block's 43 TopMetal1 pin shapes of each rail as ideal supplies, which is how a
block is fed here but says nothing of the chip's own grid. The run wrote ``runs/signoff.csv``.
