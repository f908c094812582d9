=====================
Scan and reset checks
=====================

Two short simulations cover what the functional testbench never sees. The scan shift check
proves that every chain stitched into the routed netlist shifts a pattern from its ``scan_in`` to
its ``scan_out`` in exactly its listed length. The reset check proves that the control outputs of
``nce_top`` are 0 or 1, never X or Z, from the resets on. Both run in the four-state simulator
named in ``tools/``, each in a few seconds, and each has a bad input that it must reject.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Build folder
   * - ``make scan-sim``
     - Scan shift of ``build/flow/final.v``
     - ``build/scan-sim``
   * - ``make scan-sim-case``
     - The same on a netlist with two scan connections swapped, which must fail
     - ``build/scan-sim/case``
   * - ``make xcheck``
     - Reset check of the RTL and of the synthesized netlist ``build/syn/ihp/nce_top.v``
     - ``build/xcheck/rtl``, ``build/xcheck/netlist``
   * - ``make xcheck-case``
     - Reset check of the RTL with the reset of ``cpl_valid`` removed, which must fail
     - ``build/xcheck/case``

Scan shift
==========

The testbench ``tests/scan/scan_tb.sv`` loads the routed netlist with the kit's cell models and the
behavioural SRAM models. The kit's specify blocks hold zero delays and zero limits, so every cell
switches at once and no timing check can fire. In the kit's
model of ``sg13g2_slgcp_1`` the clock passes whenever ``SCE`` is high, which is how the gated
flops reach the chains. ``test_mode`` and ``scan_en`` are held at 1. In test mode each reset comes
straight from its port, and the ports are pulsed low once before the shift starts.

All three clocks run at the shift period of 40 ns (25 MHz). They are an eighth of a period (5 ns)
apart rather than in phase, so a flop on the wrong clock in a chain would let the data through one
stage early and show as a short chain. The inputs change and the outputs are read at the falling
edge of ``core_clk``.

The chain lengths are taken from ``build/flow/scan_chains.txt``. The script
``tests/scan/scan_chains.py`` walks each chain in the netlist from ``scan_out`` back to a scan
input, through buffers, delay cells and inverters, and counts the inverters. The parity of that
count gives the polarity expected at the output. All ten chains of the last run carry an even
number of inverters (up to 24, from hold fixing), so none is inverted. The script also prints
where its walk disagrees with the list. That table is only a report, because the shift itself has
to catch the fault.

Each chain of length *L* is fed three blocks of *L* + 8 bits:

#. an alternating block, 1010...,
#. zeros with a single walking one in the middle,
#. a pseudo-random block from a 16-bit LFSR seeded by the chain number.

Every bit is checked at ``scan_out`` exactly *L* rising edges after it was applied. The check
fails on any X or Z, on any wrong bit, and on a chain that was checked fewer times than its
pattern is long or that never showed both a 0 and a 1.

The bad input is made by ``tests/cases/scan_swap.py``. It copies the netlist and swaps the ``SCD``
nets of the middle flop of chain 0 and of the flop a third into chain 9. Chain 0 then runs from
``scan_in[9]`` through 269 flops and chain 9 from ``scan_in[0]`` through 495, so the outputs no
longer match the listed lengths. ``scan-sim-case`` passes only when the simulation fails with a
reported mismatch.

The check leaves out:

- timing, because the cells are zero delay and no SDF is read (shift timing and hold belong to the
  sign-off timing run),
- capture cycles with ``scan_en`` low, and fault coverage,
- the flops before a chain has filled, because flops without a reset start and stay at X until the
  pattern reaches them,
- the SRAMs and their BIST ports, which are not on any chain.

Reset check
===========

The testbench ``tests/xcheck/xcheck_tb.sv`` runs ``nce_top`` from X, first as RTL (``rtl/files.f``
and ``rtl/ihp/files.f`` with the kit's clock gate and SRAM models), then as the synthesized netlist
with the cell models. The clocks run at their functional periods, 8.695 ns for ``core_clk`` in
releases 1.0 and 1.1, 20 ns for ``phy_clk`` and 25 ns for ``apb_clk``. Every input is held at 0,
including ``cpl_ready``, ``phy_ready``, ``test_mode`` and ``scan_en``, except for two APB reads
that must end with ``apb_pready`` within 400 cycles.

These outputs are sampled every nanosecond, a quarter nanosecond off the whole nanoseconds, from
four APB cycles after the first reset is asserted to the end of the run:
``cmd_ready``, ``cpl_valid``, ``ecc_enc_req_valid``, ``ecc_enc_ready``, ``ecc_dec_valid``,
``ecc_dec_last``, ``phy_ce_n``, ``phy_cyc_valid``, ``phy_cyc_type``, ``apb_pready`` and
``apb_pslverr``. Any sample with an X or Z bit fails the run. The sampling has no gap after a
release, which is stricter than waiting a few cycles.

.. list-table::
   :header-rows: 1

   * - Phase
     - Length
   * - All three resets asserted
     - 20 APB cycles
   * - All released, reads of ``STATUS`` and ``CTRL``
     - 300 APB cycles and the reads
   * - ``core_rst_n`` alone asserted, then released
     - 20 and 300 core cycles
   * - ``phy_rst_n`` alone asserted, then released
     - 20 and 300 PHY cycles
   * - ``apb_rst_n`` alone asserted, then released, read of ``STATUS``
     - 20 and 300 APB cycles and the read

The bad input is made by ``tests/cases/xcheck_drop_reset.py``, which copies ``rtl/nce_cpl.v`` into
``build/xcheck/case`` without the line that resets ``cpl_valid``. Because ``cpl_ready`` is held low,
the register keeps its X, and ``xcheck-case`` passes only when the run fails on ``cpl_valid``.

The check leaves out:

- the data outputs (``cpl_data``, ``ecc_dec_data``, ``phy_dq_out``, ``apb_prdata`` and the tags),
- traffic, because the inputs stay idle apart from the APB reads, so an X that only a command
  would pull out of an unreset data register is not seen,
- a reset asserted in the middle of a transfer,
- the routed netlist, which is not run here.

RTL simulation is optimistic about X in ``if`` and ``case`` conditions, which is why the
synthesized netlist is run as well.

Clock period
============

Each check takes the period it runs at from a make variable. The default is the period of
releases 1.0 and 1.1, so their targets run as before. The testbenches read it as ``+period_ns``,
as the functional bench does, and print it in their log. After the run the target compares the
printed period with the one asked for, to three decimals, and fails on any other. A testbench that
ignored the setting would otherwise run at its default and pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Variable
     - Default
     - Line in the log
   * - Scan shift
     - ``SCAN_PERIOD``
     - 40.0
     - ``scan-sim: shift period 40.000 ns``
   * - Reset check
     - ``XCHECK_PERIOD``
     - 8.695
     - ``xcheck: core_clk period 8.695 ns``
   * - Bench at 8 and 32 dies
     - ``SIZES_PERIOD``
     - 8.695
     - the bench's first note, ``run workload, seed 1, 8 dies, core_clk period 8.695 ns``
   * - PHY reset landing check (``eco1-races-guard-case``)
     - ``ECO1_GUARD_PERIOD``
     - 8.695
     - the same note, and ``eco1-races-guard-case: core_clk period 8.695 ns``
   * - Floorplan and scan targets
     - ``FLOOR_PERIOD`` (environment)
     - 8.695
     - ``ok   core_clk period 8.695 ns in constraints/nce_func.sdc``

The bench at 8 and 32 dies passes the period after each run list line's own plusargs. The
simulator takes the first match, so a line that sets ``+period_ns`` itself is run at that period
and fails with ``FAIL core_clk period 8.695 ns, not 7.692 ns``. The floorplan check has no clock
of its own. It reads the functional constraints of the layout (``FLOW_SDC``) with the slow
Liberty views and holds the ``core_clk`` period found there to ``FLOOR_PERIOD``.

The 130 MHz grade
=================

``tests/grade/grade_checks.mk`` runs the same checks for the grade, on release 1.1's patched RTL
and bench and on the grade's own layout in ``build/130mhz``, with ``GRADE_PERIOD`` (7.692 ns).
Each product of the layout has a variable of its own (``GRADE_SYNTH_NETLIST``,
``GRADE_FINAL_NETLIST``, ``GRADE_CHAIN_LIST``, ``GRADE_SCAN_DEF``, ``GRADE_FINAL_DEF``), so the
targets can also be pointed at another release's files.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Build folder
   * - ``make 130mhz-scan-sim``
     - Scan shift of the grade's final netlist, at 7.692 ns
     - ``build/130mhz/scan-sim``
   * - ``make 130mhz-xcheck``
     - Reset check of the patched RTL and of the grade's synthesized netlist
     - ``build/130mhz/xcheck``
   * - ``make 130mhz-floorplan-check``
     - Floorplan and scan targets of the grade's scan and final DEFs, with its settings and
       constraints
     - ``build/130mhz/floorplan-check``
   * - ``make -j 3 130mhz-bench-sizes``
     - Every run of the patched run list at 8 and 32 dies
     - ``build/130mhz/bench-sizes``
   * - ``make 130mhz-races``
     - The ``races`` run at 16 dies, which must end in BENCH PASS and print its landing figure
     - ``build/130mhz/races``
   * - ``make 130mhz-races-guard-case``
     - The ``races`` run with ``+reset_shift=4``, which must fail on the landing check alone
     - ``build/130mhz/races-guard``
   * - ``make 130mhz-period-case``
     - Each check on a run at another period, which must fail
     - ``build/130mhz/period-case``

``make 130mhz-own-checks`` runs the first five and ``make 130mhz-own-check-cases`` the two cases.

The scan shift also runs at 7.692 ns (``GRADE_SHIFT_PERIOD``). The tester shifts at 40 ns, but the
netlist runs without delays, so the period sets only the stimulus timing. The grade's outline,
rows and pins are taken from release 1.1's final DEF, so the utilization setting sizes nothing.
With ``FLOOR_OUTLINE=fixed`` the floorplan check leaves that setting out and holds the measured
utilization of the scan DEF (cells and macros over the core, the flops already at their scan size)
to 53% within one point, as for release 1.0. The grade's netlist gives 52.9%. Every other target
holds as for release 1.0.

``130mhz-period-case`` gives each check a run at another period:

- the bench at 8 dies gets ``tests/cases/period_runs.txt``, whose second line sets
  ``+period_ns=8.695``, and only that run must fail,
- the reset check, the ``races`` run and the scan shift get a copy of their testbench made by
  ``tests/cases/period_ignored.py``, without the line that reads ``+period_ns``, so they run at
  their defaults (the scan shift is asked for 20 ns, because its testbench's default is 40 ns),
- the floorplan check reads ``constraints/nce_func.sdc`` and must report exactly one miss, the
  period.

Completion timers at 130 MHz
============================

The completion timers tick every 128 core cycles, which is 0.985 us at the 130 MHz grade's
7.692 ns period. The reset values of the timing registers were rounded for the 115 MHz tick, so
at 130 MHz they would poll a read before the NAND reference time. The functional testbench can't
show this, because its NAND model scales its tick with the engine's period. The testbench
``tests/timers/timer_poll_tb.sv`` therefore runs ``nce_top`` with release 1.1's patched RTL and the
kit's SRAM and cell models, with ``core_clk`` at 7.692 ns, ``phy_clk`` at 20 ns and ``apb_clk`` at
25 ns. Its PHY takes every cycle and returns a ready status byte for each data-out.

After the reset sequence one read is sent to die 5, which is LUN 1 of chip enable 2. The time is
measured on the PHY port, from the read's 30h to the first 78h on that chip enable whose row
carries the read's LUN and row. The run stops at that poll. A poll missing 200 us after the 30h,
or any other command on that chip enable before the poll, fails the run. Each log gives the
measured clock periods, the timing register values read back and the time.
``tests/timers/poll_time.py`` checks the time against tR (50 us) and the log's ``core_clk`` period
against 7.692 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Timing registers
     - Must give
     - Last result
   * - ``grade.log``
     - The grade's values (51, 915, 3,047, 21, 11), written before ``ENABLE``
     - at least 50 us
     - 50.700 us (51.49 ticks)
   * - ``reset.log``
     - Reset values, none written
     - below 50 us
     - 45.140 us (45.85 ticks)

The failing case applies the rule of at least 50 us to ``reset.log``, and must fail on the time,
not on a line that could not be read. ``make 130mhz-timer-poll`` runs both simulations and the
failing case in ``build/130mhz/timers``. Each simulation takes about a second.

The check leaves out ``T_PROG``, ``T_ERASE``, ``T_SUSPEND`` and ``T_POLL``, which are written and
read back but not timed. It also leaves out tick phases other than the one of this run, NAND
timing, and the synthesized and routed netlists.

Last run
========

The last run was on 2026-12-20, on the routed netlist ``build/flow/final.v`` written by ``make
hold`` at 19:36 UTC (SHA-256 beginning ``62a2f133``) with its ``scan_chains.txt``, and on the
synthesized netlist ``build/syn/ihp/nce_top.v`` of 18:18 UTC (``b1197373``), whose input sum
matched the RTL of the run.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``scan-sim``
     - Passed. 10 chains, 6,102 flops (90 on ``apb_clk``, 5,338 on ``core_clk``, 674 on
       ``phy_clk``), 18,556 bits checked
     - 6 s
   * - ``scan-sim-case``
     - Failed as required, first mismatch on chain 0 at cycle 91
     - 7 s
   * - ``xcheck``
     - Passed. 25,849 samples of 11 outputs, none unknown, in the RTL and in the netlist
     - 2 s
   * - ``xcheck-case``
     - Failed as required, ``cpl_valid`` unknown from 105.2 ns while all resets were asserted
     - 1 s

Release 1.1
-----------

The same checks run on the ECO: ``make eco1-scan-sim`` on the final netlist ``build/eco1/final.v``
with release 1.0's chains, which the ECO leaves as they are, and ``make eco1-xcheck`` on the
patched RTL and its synthesized netlist. Both passed in run 17 with the figures above. The ECO
adds three checks of its own.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Failing case
   * - ``eco1-equiv``
     - The ECO's final netlist is proved equal to the patched RTL, with scan held off
     - The second layout of run 16, whose plan read 48 registers with the wrong polarity, was
       found not equal
   * - ``eco1-plan-case``
     - The ECO plan refuses a polarity wrapper that no longer matches release 1.0's registers
     - A wrapper with one die map bit's inversion dropped (``tests/cases/eco1_stale_wrapper.py``)
   * - ``eco1-races-guard-case``
     - The ``races`` run's check on where its aimed PHY reset lands (testbench document)
     - The run with its resets four cycles off their aim

``make eco1-floorplan-check`` holds the ECO's final layout to the floorplan and scan targets. It
follows the chains through the hold delay cells of the routed netlist as well as through
buffers and inverter pairs, and passed in run 17.

The 32-die derivative
=====================

``tests/d32/d32_checks.mk`` runs the checks on release 1.3, at its own size of 32 dies and 16
entries a die, on the derivative's tree in ``build/d32/src`` and its layout in ``build/d32``. The
floorplan check and its case are in ``d32/d32.mk``. ``make d32-own-checks`` runs the five checks
and ``make d32-own-check-cases`` the four failing cases.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Failing case
   * - ``d32-scan-sim``
     - Scan shift of the final netlist ``build/d32/final.v`` through the ten chains of
       ``build/d32/scan_chains.txt``, as above
     - ``d32-scan-sim-case`` swaps the ``SCD`` nets of two flops in chains 0 and 9, and the
       shift must fail with a mismatch
   * - ``d32-xcheck``
     - Reset check of the derivative's RTL and synthesized netlist with 16 chip enables, so that
       all 16 bits of ``phy_ce_n`` are sampled
     - ``d32-xcheck-case`` drops the reset of ``cpl_valid`` from the derivative's
       ``nce_cpl.v``, and the run must fail on ``cpl_valid``
   * - ``d32-floorplan-check``
     - Floorplan and scan targets of the scan and placed DEFs, with the 512x32 queue master
     - ``d32-floorplan-check-case`` reads settings with the descriptor queue turned to R0 and the
       PHY pins on the south edge, and must report both misses
   * - ``d32-races``
     - The ``races`` run alone at 32 dies, which must print its landing figure, end in BENCH
       PASS and name 32 dies and the 8.695 ns period in its first line
     - ``d32-races-guard-case`` runs it with ``+reset_shift=4``, and it must fail on the landing
       check and nothing else
   * - ``d32-bench-sizes``
     - Every line of the derivative's run list at 32, 16 and 8 dies, each size at its own default
       depth (16, 16 and 32 a die), with ``make -j 3`` three at a time
     - None of its own. The release's ``bench-sizes-case`` covers the same rule.

``d32-bench-sizes`` is also where ``random +seed=11`` runs, since sign-off's list of twelve leaves
it out (testbench document, section "The 32-die derivative").

Every check and failing case ran in the clean-checkout sign-off of the release (run 31).

.. list-table::
   :header-rows: 1

   * - Target
     - Result in run 31
   * - ``d32-scan-sim``
     - Passed, 10 chains, the longest 1,044 flops, at a 40 ns shift period
   * - ``d32-scan-sim-case``
     - Failed as required, chain 0 reading 0 where 1 was expected from cycle 91
   * - ``d32-xcheck``
     - Passed. 25,849 samples of 11 outputs, none unknown, in the RTL and in the netlist, at
       8.695 ns
   * - ``d32-xcheck-case``
     - Failed as required, ``cpl_valid`` unknown from 105.2 ns while all resets were asserted
   * - ``d32-floorplan-check``
     - Passed, 53.2% at the floorplan, a 4:1 core of 3,780.00 x 945.00 um, 6 macros and 426
       pins checked, 10 chains of at most 1,044 flops
   * - ``d32-floorplan-check-case``
     - Failed as required, with its three misses
   * - ``d32-races``
     - Passed, the aimed PHY reset landing 8.69 cycles after the 06h's write, inside the
       check's 9 plus or minus 2
   * - ``d32-races-guard-case``
     - Failed as required, on the landing check alone (12.69 cycles)
   * - ``d32-bench-sizes``
     - Passed, 39 of 39 runs at 32, 16 and 8 dies

The metal-only fix (release 1.5)
================================

Release 1.5's netlist differs from release 1.4's only in the 18 spares that the fix wires in and
the two answer register inputs that it takes over, so the checks run on ``build/eco2/final.v``
and ``final.def`` as release 1.4's run on its own. What is new:

* The four-state check samples the two fix flops besides the control outputs, through a small
  module bound into its bench (``tests/eco2/xcheck_fix_flops.sv``), since they drive no control
  output. Its case releases ``addr_flop`` from reset.
* The floorplan and scan check reads the fix map as well as the spare map. It names each fix
  flop as a register in no chain, with its scan pins on their tie nets, because a metal-only fix
  can't join a chain, and still fails on any other flop outside a chain, on a fix flop that the
  spare map does not list and on a spare flop whose data pin is no longer tied.
* The spare map is written from the final DEF with a ``used_by`` column, and its generator fails
  where a used spare is not marked, a marked spare is still tied off, or a pin outside the fix
  map's was freed.
* ``eco2-plan-case`` puts a wrong fix (``refused_after`` with its request input tied low, which
  takes the previous access's answer in the request cycle) through the plan and the equivalence
  script, which must find it unequal.
* ``eco2-bench-case`` puts five faults of the new RTL, one at a time, into a copy of the patched
  tree, and the bench's sticky run must fail on each: the refusal taken in the request cycle,
  ``ADDR_ERROR`` from the error answer, read-back on a write, a read that clears, and a die map
  read counted as refused.

.. list-table::
   :header-rows: 1

   * - Target
     - Result in run 39
   * - ``eco2-scan-sim``, ``eco2-scan-case``
     - Passed, 10 chains; the case failed as required
   * - ``eco2-xcheck``, ``eco2-xcheck-case``
     - Passed, 25,849 samples of 11 outputs and both fix flops, none unknown; the case failed
       with ``addr_flop`` unknown in every sample
   * - ``eco2-floorplan-check``, ``eco2-floorplan-case``
     - Passed, 268 spare flops left out and both fix flops named; the cut chain, the short fix
       map and the short spare map each failed
   * - ``eco2-spare-map-check``, ``eco2-spare-map-case``
     - Passed, 18 spares marked, 2,952 left; the three bad maps were caught
   * - ``eco2-plan-case``
     - The wrong fix was found unequal at ``apb_prdata[3]``
   * - ``eco2-bench-case``
     - The sticky run failed on each of the five faults

Release 1.6
===========

Release 1.6 is a new layout, so its checks run on its own netlists and layout in ``build/lp``
(``tests/lp/own_checks.mk``, ``lp/spares.mk``, ``tests/lp/trace.mk``, ``lp/handoff.mk``). Every
functional flop is in a chain now, release 1.5's two sticky error registers included, and the
spare flops of ``lp/spare_map.csv`` are in none.

* ``lp-scan-sim`` first holds the chain list to the netlist: every scan flop that the spare map
  does not list is in exactly one chain, both sticky registers are in one, and the chains of a
  domain differ by one flop at most. The shift then runs as for release 1.0. The case crosses two
  chains, and drops ``u_regs.status_addr_error`` from the list.
* ``lp-xcheck`` runs the reset check on the patched RTL and the synthesized netlist, and its case
  takes ``cpl_valid``'s reset out of the RTL.
* ``lp-floorplan-check`` reads release 1.6's settings on a fixed outline with the spare map. Its
  cases cut a chain and list a chained flop as a spare.
* ``lp-equiv-final`` proves the final netlist equal to the patched RTL with scan held off, and its
  case ties the D pin of ``status_addr_error`` low.
* ``lp-spares-check`` reads the final DEF: every spare compact within 20 um of its cluster's mean,
  unresized and tied, two clusters within 150 um of every logic cell and port pin, and a
  free-running core spare flop with the core reset within 150 um of every core-domain cell. Its
  cases take the costliest cluster out, move a spare 60 um, move the costliest free-running flop
  onto a gated net and untie an input.
* ``lp-spare-map-check`` holds the committed map to a fresh one, and its case drops a line.
* ``lp-trace-final`` compares the workload's port trace on release 1.5's RTL, release 1.6's RTL and
  the final netlist, and ``lp-trace-case`` must see a completion one cycle late, a cut trace and
  an RTL that holds completions a cycle fail (the testbench document, section "The port trace
  (release 1.6)").
* ``lp-lef-pins`` compares the hand-off LEF with release 1.1's pin by pin, and its case moves one
  pin and renames another.

.. list-table::
   :header-rows: 1

   * - Target
     - Result in run 43
   * - ``lp-scan-sim``, ``lp-scan-sim-case``
     - Passed, 10 chains (90 on ``apb_clk``, eight of 667 or 668 on ``core_clk``, 674 on
       ``phy_clk``), 324 spare flops left out; both cases failed
   * - ``lp-xcheck``, ``lp-xcheck-case``
     - Passed, 25,849 samples of 11 outputs on RTL and netlist; the case failed
   * - ``lp-floorplan-check``, ``lp-floorplan-check-case``
     - Passed, starting utilization 52.6%; both cases failed
   * - ``lp-equiv-final``, ``lp-equiv-final-case``
     - Proved equal; the case was found unequal at ``apb_prdata[2]``
   * - ``lp-spares-check``, ``lp-spares-check-case``
     - Passed, 162 clusters, 145.3 um to the second cluster from a logic cell, 143.5 um from a
       port pin, 145.6 um to a free-running core spare flop; the four cases failed
   * - ``lp-spare-map-check``, ``lp-spare-map-case``
     - Passed; both bad maps were caught
   * - ``lp-trace-final``, ``lp-trace-case``
     - The three traces are equal (17,384 core, 104,048 PHY and 19 APB transactions); the three
       cases failed
   * - ``lp-lef-pins``, ``lp-lef-pins-case``
     - 0 differences in 408 pins and 492 shapes; the moved and the renamed pin were named

Release 1.7
===========

Release 1.7 is a new layout on a smaller outline, so its checks run on its own netlists and
layout in ``build/q1p`` (``tests/q1p/own_checks.mk``, ``q1p/spares.mk``, ``q1p/equiv.mk``,
``tests/q1p/trace.mk``, ``tests/q1p/checks.mk``, ``q1p/handoff.mk``). They are release 1.6's
checks, with the kit's single-port model of the queue macro in every simulation and five macros
in the floorplan check. The spare flops of ``q1p/spare_map.csv`` are in no chain.

* ``q1p-scan-sim`` holds the chain list to the final netlist and the spare map as release 1.6's
  check does, then shifts through every chain. The case crosses two chains and drops
  ``u_regs.status_addr_error`` from the list.
* ``q1p-xcheck`` runs the reset check on the patched RTL and the synthesized netlist, and its case
  takes ``cpl_valid``'s reset out of the RTL.
* ``q1p-floorplan-check`` reads release 1.7's settings on a sized outline with the spare map. It
  also sizes the outline again from the scan stage's DEF, and both that DEF and the final one must
  have exactly the rows, sites and die that 53% gives. ``core_clk`` must sit within one pin pitch
  (2.4 um) of the middle of the north edge, with ``core_rst_n`` in the slot next to it.
  ``q1p-floorplan-check-placed`` runs the same check on the placed stage, and CI runs it.
  ``q1p-floorplan-check-case`` must fail on three copies: the scan DEF without its top row, the
  placed DEF with the queue macro turned R0, and the placed DEF with ``core_rst_n`` two pin
  pitches west.
* ``q1p-equiv``, ``q1p-equiv-placed`` and ``q1p-equiv-final`` prove the synthesized, placed and
  final netlists equal to the patched RTL, the last two with scan held off. The cases put the
  synthesized and final netlists against the RTL whose prefetch reads beside a write, and the
  proof finds the difference at the queue macro's address.
* ``q1p-spares-check`` holds release 1.6's spare rules and three more: every spare flop's reset
  stub, to the nearest pin of its net that is not a spare flop, at most 150 um; at most 8 loads on
  every net that a spare joins and on every net that feeds a reset buffer; and at most the core
  rule's count of free-running spare flops, plus those with no gate's registers of their domain
  within 150 um, plus 10%. The core rule's count is the fewest spare flops, one a cluster at most,
  that put one within 150 um of every core-domain logic cell. The report lists each flop with no
  gate near and its distance to the nearest gate's register, and how many flops stand in both
  groups. Its cases are release 1.6's four and four more: the flop with the longest stub moved
  onto the net of the farthest spare flop, a spare reset net given a ninth load, every spare flop
  clocked from a free-running one's net, and both flops of a cluster moved together onto a far
  reset net with room.
* ``q1p-spare-map`` holds the committed map to a fresh one, and its case drops a line and unties
  an input.
* ``q1p-lef-pins`` holds the hand-off LEF to release 1.1's. No pin keeps its place on the smaller
  outline, so each must keep release 1.1's edge and layer, and each edge must keep release 1.1's
  order with ``core_clk`` and ``core_rst_n`` taken out. Those two must sit at the middle of the
  north edge. The case swaps ``core_clk`` with ``cpl_valid`` and puts ``phy_clk`` on Metal3.
* ``q1p-spef-compare`` holds each corner's hand-off SPEF to sign-off's, and its case writes the
  outer corners with the released factors and breaks three copies of the typical one.
* ``q1p-def-check`` reads the final DEF back in OpenROAD, extracts it with the kit's rules and
  requires every signal net of two pins or more to keep all its pins, joined by its resistors.
  Its case cuts one net's wires back to their first pieces and must see that net named. On a
  trial layout of run 47 it named the tie net that sign-off's extraction had split. From release
  1.7.2 on, the flows of ``nce_d32``, ``nce_lp`` and ``nce_q1p`` run the same read-back after the
  hold stage and write any net that it splits again in connected order (``flow/def_repair.mk``,
  run 55), so this check repeats on the final DEF what the flow has already required.
* ``q1p-power-table`` and ``q1p-power-compare`` are described in the power document, and the port
  check, the bench at three sizes and the traces in the testbench document.

The results are those of run 47's layout D, which the release build repeats.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``q1p-scan-sim``, ``q1p-scan-sim-case``
     - Passed, 10 chains (90 on ``apb_clk``, eight of 689 or 690 on ``core_clk``, 674 on
       ``phy_clk``), 316 spare flops left out; both cases failed
   * - ``q1p-xcheck``, ``q1p-xcheck-case``
     - Passed, 25,849 samples of 11 outputs on RTL and netlist; the case failed
   * - ``q1p-floorplan-check``, ``q1p-floorplan-check-case``
     - Passed, 209 rows and 6,584 sites as 53% gives; the three cases failed
   * - ``q1p-equiv``, ``q1p-equiv-placed``, ``q1p-equiv-final`` and the cases
     - Proved equal; both cases were found unequal at ``u_desc_queue.u_ram.u_macro.A_ADDR[7]``
   * - ``q1p-spares-check``, ``q1p-spares-check-case``
     - Passed: 158 clusters, longest reset stub 143.5 um, at most 8 loads, 136 free-running
       spare flops against a bound of 159; the eight cases failed
   * - ``q1p-spare-map``, ``q1p-spare-map-case``
     - Passed; the bad maps were caught
   * - ``q1p-lef-pins``, ``q1p-lef-pins-case``
     - 0 faults in 406 signal pins; the case gave 5 faults
   * - ``q1p-spef-compare``, ``q1p-spef-case``
     - Every net within 0.1% of sign-off's at all three corners; the four bad inputs failed
   * - ``q1p-def-check``, ``q1p-def-check-case``
     - Passed, 39,625 nets extracted of 39,790 in the DEF, every net of two pins or more whole;
       the cut net was named
