============================================
06: Wire estimates from the extraction rules
============================================

The repairs before routing time the wires by estimates. With the platform's fitted values per
layer, an SRAM input that the repair left at 0.100 ns of hold on global routes had 0.029 ns once
the routed wires were extracted (run 04). The estimates now follow the kit's extraction rules,
which the extraction of the final layout uses too.

.. list-table::
   :header-rows: 1

   * - Estimates
     - Hold WNS at func_fast, global routes
     - Hold WNS at func_fast, extracted
     - Setup WNS at func_slow, global routes
     - Setup WNS at func_slow, extracted
   * - Fitted values (run 05)
     - 0.100
     - 0.063
     - 1.068
     - 1.099
   * - Rules at global route only (06a)
     - 0.102
     - 0.073
     - 1.089
     - 1.084
   * - Rules at the tree and at global route (06b)
     - 0.100
     - 0.045
     - 1.089
     - 1.081

Setup now agrees within 10 ps between global routes and extraction, against 31 ps before. Hold at the SRAM inputs does
not. For ``A_DIN[14]`` of ``u_pg_stage.u_macro_hi`` the estimate gave its two wires 0.13 and
0.06 pF, and extraction 0.09 and 0.04 pF, so the data arrived 120 ps earlier than estimated:

.. code-block:: text

   global routes   0.13    0.27    0.24    1.08 v rebuffer3488/X (sg13g2_buf_1)
                                   1.22   data arrival time      0.18   slack (MET)
   extracted       0.09    0.19    0.18    0.98 v rebuffer3488/X (sg13g2_buf_1)
                                   1.10   data arrival time      0.04   slack (MET)

The rules stay, because setup now foretells the routed result, and the hold gap is closed after
routing (run 08). The spread between the last two rows comes from the run, not from the
estimates, since the tree builds differently on different estimates.
