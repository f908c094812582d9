==========================
02: First route to the GDS
==========================

The first pass from the placed database to the GDS used the netlist with 6,096 flops and the
constraints as they stood then. Global routing left no overflow past the real capacity, and 2
tracks past the adjusted capacity on two edges near (2,340, 545) um, each with free tracks. The
router finished with no violation and check_antennas found none.

Hold into the SRAMs broke once the wires were routed globally. The placement's estimate had left
every SRAM input at 0.1 ns of hold margin, but the routed wires changed the pins' slew, and with
it the hold that the SRAMs need:

.. code-block:: text

   scene       clock     setup_wns   setup_tns  hold_wns    hold_tns
   func_slow   core_clk      1.206       0.000    -0.144      -0.215
   func_slow   phy_clk       2.094       0.000    -0.088      -0.565

The worst path ran from ``u_cmd_in.skid[16]`` through two inverters into ``A_DIN[16]`` of
``u_desc_queue.u_ram_low``, whose hold need is 0.93 ns at the slow corner. Hold is now repaired
again on the global routes, which took 170 more hold cells and brought every scene back to the
margin of 0.1 ns.

Shift setup failed by 6.2 ns at the slow corner. The crossing bound of 8.695 ns in the shift
constraints counted from the 10 ns budget of the raw reset ports, which reach the synchronizers
through the test bypass. The constraints now start that bound at registers only (run 03).

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func_slow
     - 1.222
     - 0.149
   * - func_fast
     - 2.742
     - 0.029
   * - shift_slow
     - -6.183
     - 0.152
   * - shift_fast
     - -3.332
     - 0.019

Slack on extracted wires took both corners from one set of wire values. Three unloaded inputs
were counted as unconstrained endpoints, which was not followed up until run 03.
