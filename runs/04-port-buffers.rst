================
04: Port buffers
================

Port buffers went in before the tree: 202 inputs and 189 outputs. The tree and the repairs were
otherwise unchanged. The input paths now start with a cell delay, and the hold margin on
extracted wires went back up. The worst hold at the fast corner is now at an SRAM input
(``u_desc_queue.u_ram_low`` ``A_DIN[24]``), whose margin of 0.1 ns on global routes became 29 ps
on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Setup WNS, ``core_clk`` at func_slow
     - 0.770 ns
     - 1.158 ns
   * - Hold WNS, func_fast
     - 0.011 ns
     - 0.029 ns
   * - Hold WNS, shift_fast
     - 0.005 ns
     - 0.077 ns
   * - Hold WNS, func_typ
     - not read
     - 0.151 ns
   * - Ports without a buffer
     - 248
     - 0
   * - Cells without fill
     - 39,001
     - 39,243
   * - Cell area without fill
     - 683,142 um2
     - 685,872 um2

Global routing left no overflow, the router left no violation, its check on the final database
found none, and no net breaks an antenna rule. Utilization of the core by cells and macros is
55.5%. The back end, from the placed database to the final report, took about four minutes on 8
threads.

The final report still fails on the three unloaded APB inputs counted as unconstrained endpoints
(run 03). Both corners on extracted wires use one set of wire values, where sign-off takes the
maximum at the slow corner and the minimum at the fast one.

A partial sign-off of this layout (placement, grid, antenna, routing, electrical, macros,
constrained, clocks and slack) passed everything but slack. Hold missed at the fast corner by
0.1 ps on the SRAM input that the report above had at 29 ps:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -9.6e-05 ns (at least 0),
       u_cmd_in.skid[24]$_DFF_P_/Q to u_desc_queue.u_ram_low.u_macro/A_DIN[24]

Sign-off takes the lightest wires at the fast corner, which took the remaining 29 ps. Its
setup slack was 1.090 ns, and it did not count the three unloaded inputs as unconstrained.
