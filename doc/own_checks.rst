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

All three clocks run at 25 MHz. They are 5 ns apart rather than in phase, so a flop on the wrong
clock in a chain would let the data through one stage early and show as a short chain. The inputs
change and the outputs are read at the falling edge of ``core_clk``.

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
with the cell models. The clocks run at their functional periods, 8.695 ns for
``core_clk``, 20 ns for ``phy_clk`` and 25 ns for ``apb_clk``. Every input is held at 0, including
``cpl_ready``, ``phy_ready``, ``test_mode`` and ``scan_en``, except for two APB reads that must
end with ``apb_pready`` within 400 cycles.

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
