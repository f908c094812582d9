======================================
03: New netlist, ports without buffers
======================================

The whole flow ran again from the floorplan on the new netlist (6,102 flops) with the corrected
shift constraints. Every scene met setup and hold, but the hold margin at the fast corner had
shrunk to 5 ps on extracted wires:

.. code-block:: text

   scene       clock     setup_wns   setup_tns  hold_wns    hold_tns
   func_fast   core_clk      2.639       0.000     0.011       0.000
   shift_fast  core_clk      7.894       0.000     0.005       0.000

The worst path was ``scan_in[7]`` straight into SCD of ``u_die_ctx.g_die[12].slot_status[6]``,
a flop 130 ps later than the mean arrival that the port's budget counts from. The port drove
0.14 pF of wire across the block with no cell of its own. A count over the database showed 131
inputs and 117 outputs like it, and sign-off wants a buffer at every port that switches.

Every port that switches now gets a buffer beside it before the tree is built (run 04).

Three inputs (``apb_paddr[0]``, ``apb_paddr[1]`` and ``apb_penable``) reach no cell. Behind the
tree their input delays carry a reference pin, and the timer then counts each of them as an
unconstrained endpoint. Before the tree it counts none. This is left to the RTL and constraints.
