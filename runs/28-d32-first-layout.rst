=============================================
28: The 32-die derivative, first layout
=============================================

Run 28 is the first layout of the derivative (``make d32-gds``, commit 7162312), from the patched
RTL at 32 dies with only the queue depth and the die beside the tag changed. Synthesis gave 54,302
IHP cells and 41,309 sky130 cells, with no unmapped cell. The floorplan rule gave a core of
3,780.00 x 945.00 um (250 rows of 7,875 sites) and a die of 3.610 mm2, at 53.2% starting
utilization. The layout reached GDS with 65,383 cells without fill, no router violation and no
antenna net, and sign-off's ``slack`` and ``electrical`` checks passed on it.

.. code-block:: text

   signoff run signoff/nce_d32.toml --only slack,electrical
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   figures: ... setup_slack_ns=0.278 hold_slack_ns=0.081

The flow read the cells with sign-off's Liberty copies from this run on, so the rest of the gap
between the two views is in the wires.

.. list-table::
   :header-rows: 1

   * - Stage (flow's view, ``core_clk``)
     - Setup WNS / TNS (ns)
     - Hold slow / fast (ns)
     - Overflow (tracks)
   * - Placement, ideal clocks
     - -0.538 / -1.777
     - 
     - 
   * - Clock tree
     - +0.600 / 0
     - +0.219 / +0.100
     - 
   * - Global route
     - +0.910 / 0
     - +0.218 / +0.100
     - 1
   * - Final, extracted
     - +0.934 / 0
     - +0.254 / +0.103
     - 

The four paths that the plan watches, and the read paths of the six SRAMs, on sign-off's wires at
the slow corner (``make d32-paths``):

.. list-table::
   :header-rows: 1

   * - Path
     - Run 28 (ns)
     - Release 1.1 (ns)
   * - Pick loop
     - +1.085
     - +1.338
   * - Urgent flags
     - +0.780
     - +1.634
   * - Pick to the sequencer's row address
     - +0.837
     - 
   * - Die map write enable
     - +1.673
     - +0.931
   * - Queue reads, high / low
     - +0.969 / +0.932
     - 
   * - Read staging reads, high / low
     - +0.904 / +0.960
     - 
   * - Program staging reads (``phy_clk``), high / low
     - +11.72 / +11.12
     - 

None of them misses, so the RTL stays as patched and the pick loop keeps its one cycle. Sign-off's
worst path was the die map (``u_regs.cfg_die_mapped`` to ``u_die_ctx.flag_program``, +0.278 ns),
from the register file at the east end to the flags.

Global route ended with one track over the adjusted capacity, in the east half of the context
array, and detailed routing was started anyway. That breaks the rule that global route ends
without overflow before detailed routing, and run 29 adds a gate for it. A fence of the sequencer
with its fan-in pulled in 7,699 cells and gave 19,885 congested places at placement, so only the
scheduler and the register file got placement boxes. Sign-off's other checks were not run on this
layout.
