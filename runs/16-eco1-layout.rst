===================================
16: The ECO on release 1.0's layout
===================================

Run 16 builds release 1.1's layout from release 1.0's routed database with ``make eco1-gds`` and
judges it with ``make eco1-final-report``, ``make eco1-equiv`` and a whole sign-off run of
``nce_eco1``. It took three layouts. Each ECO layout, edit to GDS, takes about four minutes on 8
threads, most of it in the GDS merge.

The first layout hooked the patch logic's ``start_ok`` input to the sequencer's register output.
The new net ran from the sequencer to every die context, and the layout's own view of core setup
fell from +1.076 to +0.318 ns on that wire. Each die's term now takes ``start_ok`` from the
buffered copy that its urgent flag already reads, which also keeps the buffer tree's loads as
they were.

The second layout was proved not equal to the patched RTL by the equivalence check:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)
   the designs differ at apb_pslverr in frame 49; suspect cell eco1_472 (sg13g2_nand3_1)
   golden _16159_[0]:data  candidate u_regs.cfg_die_ce[0]$_DFFE_PP0P_:data  values [0, 1]

Release 1.0 stores every register that resets to 1 inverted, because the kit's flops have no
asynchronous set, and 48 of the die map's 96 bits are such registers. The plan had read their
flop outputs as the true values. It now writes a wrapper (``nce_eco1_stored``) that takes each
register as stored and inverts where the reset value says so, and synthesis folds the inversions
into the compare. The wrapper is checked against the start netlist again when the edit list is
written. A simulation of the mapped patch logic against the RTL's terms, on 200,000 random
inputs, agreed before and after.

The third layout mapped the patch logic for area, with no timing. The die map's new write path
then ran through eleven patch gates and six of release 1.0's, and core setup in the layout's view
was +0.56 ns. The patch logic is now mapped against a 4 ns budget (``eco/eco1_logic.sdc``), and
gives 253 cells for 245, with setup back at +1.117 ns.

.. list-table::
   :header-rows: 1

   * - Layout
     - Patch cells
     - Core setup, layout's view (ns)
     - Hold, fast corner (ns)
     - Equivalence with the patched RTL
   * - Release 1.0
     - 
     - +1.076
     - +0.099
     - 
   * - ``start_ok`` from the register output
     - 247
     - +0.318
     - +0.086
     - not run
   * - ``start_ok`` from each flag's copy, stored polarity ignored
     - 247
     - +0.854
     - +0.086
     - not equal
   * - Polarity wrapper, mapped for area
     - 245
     - +0.56
     - +0.086
     - proved
   * - Polarity wrapper, mapped for a 4 ns budget
     - 253
     - +1.117
     - +0.086
     - proved

The edit then adds 255 cells (253 of patch logic and 2 gates copied from the shared write decode
so that the other registers keep their function), rewires 18 pins, and routes 492 nets again. The
repair stage adds 44 buffers and diodes, for the register outputs that the patch loads past the
fanout limit, and reroutes 80 nets. The router leaves no violation and no antenna net, global
routing has no overflow, and the final report lists no fault.

The ECO's goals in ``signoff/nce_eco1.toml`` bound the ``frozen`` check's figures, and the first
whole sign-off of ``nce_eco1`` (on the release 1.0 bench, whose ``registers`` and ``reject`` runs
the new rules refuse) gave them as below. Every layout, logic and timing check passed there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
     - Derivation of the bound
   * - ``cells_added``
     - 330
     - 299
     - The edit's 255 cells (253 of patch logic, 2 copied gates), and 30% of that, 75 cells, for
       repair: fanout and slew buffers where the new loads and wires break a limit (23 here) and
       hold cells on new short paths (21 here).
   * - ``cells_moved``, ``cells_removed``, ``cells_resized``
     - 0
     - 0
     - Release 1.0's cells are locked during legalization and held during repair.
   * - ``nets_rerouted``
     - 860
     - 791
     - The 492 nets whose pins the edit changes and about 80 that repair touches, 572 in all, and
       half as many again for the neighbours that the router moves aside.
