=============
Design review
=============

The plan was given, with the requirements, to reviewers who had no part in it. They worked
concrete cases through it step by step, recomputed its budgets, and reported only faults that they
could show with a failing case. Every finding below was accepted and the plan was fixed. A second
review of the fixed plan worked the same way, and its cases are SR-1 to SR-5. The fixes are carried
by the specification, the interface document and the units document. None of the covering runs
exists yet, so each row names the run it is waiting for.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Die 3 is programming page Y and has a program of page X queued. An urgent read of X
       suspends Y and returns the old contents of X, although the plan said that a read never
       passes an earlier program of its die.
     - Serious
     - Ordinary operations keep queue order. An urgent read is ordered only against the operation
       in flight, and its order against queued operations of the same page is free and stated in
       the interface document.
     - Waiting for the ``urgent`` run, with queued programs on the urgent die and the issue order
       checked against the reference model.
   * - DR-2
     - The read follows the suspend opcode by about 160 ns while the die is still busy for its
       suspend latency. The read command is lost and data-out returns the old page register.
     - Serious
     - A suspending state, the ``T_SUSPEND`` wait, and a 78h poll that must show the die ready
       before the read.
     - Waiting for the ``urgent`` run, in which the NAND model flags any command to a busy LUN.
   * - DR-3
     - A program ends with FAIL just as an urgent read arrives. The suspend reaches a ready die,
       the read's 00h-30h clears FAIL, and the failed page completes as good.
     - Serious
     - The poll after a suspend tells a suspended die from a finished one by the status bit in
       ``SUSPEND_OPS``. A finished operation completes with its status and the read runs with no
       resume.
     - Waiting for the ``urgent`` run, with an urgent read timed at the end of a program with an
       injected failure and both completions checked.
   * - DR-4
     - A poll result comes back about 31 cycles after its pick. An urgent read inside that window
       suspends a die that the poll then finds ready, and the saved operation completes twice.
     - Moderate
     - A die with a poll in flight is not suspended, and its urgent read waits for the poll
       result.
     - Waiting for the Murphi message model (``make model``) and a directed case in the
       ``urgent`` run.
   * - DR-5
     - After the 78h poll that ends tR the die keeps returning its status byte, and a read with no
       pause returns 4,320 copies of it.
     - Serious
     - Each data-out starts with 06h-E0h, also directly after a poll.
     - Waiting for the ``workload`` run, whose NAND model returns status until 00h or 06h-E0h and
       whose read data is compared.
   * - DR-6
     - A two-plane erase sent 60h-D0h twice. The first starts a single-plane erase, the second
       address meets a busy die, and one block is reported erased that is not.
     - Serious
     - 60h-D1h, then 60h-D0h.
     - Waiting for the ``multiplane`` run, with the NAND model checking each sequence.
   * - DR-7
     - A program of plane 0, block 20, page 7 was paired with plane 1, block 41, page 9.
     - Serious
     - Reads and programs pair only with equal pages.
     - Waiting for the ``multiplane`` run, which offers unequal pairs that must issue singly.
   * - DR-8
     - A due poll outranked a streaming read. The page lost the bus at codeword boundaries (4,346
       PHY cycles at best), and two ready dies alternated codeword by codeword.
     - Serious
     - A continuation class directly under urgent, and two decoder credits.
     - Waiting for the ``workload`` run's ``bus_page_cycles`` against 4,320.
   * - DR-9
     - After ``phy_rst_n`` the core compared its pointer against a cleared one and saw 754 beats
       available. After ``core_rst_n`` the PHY side popped 23 phantom entries. An unequal APB
       toggle pair replayed the last access.
     - Serious
     - Both halves of each crossing restart together. The first form, one crossing reset asserted
       from either raw reset, was replaced by the reset views of SR-1.
     - Waiting for the ``core_reset``, ``phy_reset`` and ``apb_reset`` runs, with assertions that
       the PHY drives no cycle and the registers take no access that the scoreboard does not
       expect.
   * - DR-10
     - A PHY reset in a program's data-in leaves 268 encoder beats owed, which shift every later
       page. A read cut at word 200 never returns its credit, and after a few such resets reads
       wait forever.
     - Serious
     - The credit and encoder beat counts stay outside the PHY flush. Owed beats are taken and
       dropped, reserved credits are returned, and a codeword started toward the decoder is
       finished.
     - Waiting for the ``phy_reset`` run, reset in a data-in and in a data-out, then traffic that
       completes with correct data and all credits back.
   * - DR-11
     - ``NUM_DIES`` above 16 could not be mapped. Eight chip enables of two LUNs give 16 dies, and
       20 dies would give 12.8 entries a die.
     - Moderate
     - ``NUM_DIES`` is 8, 16 or 32, with ``NUM_DIES`` / 2 chip enables.
     - Waiting for synthesis at ``NUM_DIES`` 8 and 32.
   * - DR-12
     - About 6,000 scan flops at 63.5 um2 take 381,000 um2 of the 430,000 um2 estimated. A
       realistic 550,000 to 615,000 um2 gives 58 to 61% utilization in the planned core.
     - Serious
     - 605,000 um2 and a core of about 3,250 x 810 um, both planned estimates recomputed from the
       first synthesis.
     - Waiting for the first synthesis's cell count by class and the floorplan's utilization
       check.
   * - DR-13
     - With a bound of one destination period, 20 ns, on a core-to-PHY pointer, one bit arrives at
       19 ns and the others at 1 ns. The PHY side samples 1110, three entries ahead, and sign-off
       passes it.
     - Serious
     - Each crossing is bounded at 8.695 ns in both directions, with ``-ignore_clock_latency`` and
       a hold false path.
     - Waiting for the crossing constraints and sign-off timing of them.
   * - DR-14
     - The instance budget left out about 1,500 macro ties, up to 3,500 ties on flops without
       reset, and the fanout-8 scan enable and reset trees.
     - Moderate
     - The size table has those rows, and storage flops have no reset, with their reset pins
       tied.
     - Waiting for the first synthesis's cell count by class, and the count after placement.
   * - SR-1
     - ``phy_rst_n`` asserts in the middle of a core cycle and clears the core side's read staging
       pointer halves at once, while core logic samples them. Core flops fed from them can take a
       mix of old and cleared bits or go metastable.
     - Serious
     - No reset clears a flop of another domain. Each domain flushes its half of a crossing
       synchronously while its view of the other reset shows reset. Pointers and toggles cross on
       three-flop synchronizers, one more than the views, and the live side ignores them while
       its view shows reset.
     - Waiting for the ``core_reset``, ``phy_reset`` and ``apb_reset`` runs, the Murphi models'
       reset of one domain, and the crossing constraints with sign-off timing of them.
   * - SR-2
     - Dies 0 and 1 share chip enable 0. Die 1 has finished tR and waits for a credit, and a
       program on die 0 sends 80h, which clears die 1's page register. Die 1's read then returns
       wrong data.
     - Serious
     - A program is not issued while the other LUN on its chip enable has a read in progress or
       unread page data. The bench's NAND model clears the page registers of idle LUNs on 80h.
     - Waiting for the ``lun`` run.
   * - SR-3
     - An urgent read arrives while its die is in a program's data-in. The suspend opcode and its
       address cycles land between 80h and 10h, and the NAND takes them as part of the program.
     - Serious
     - A program's bus sequence from 80h to 10h is not interrupted, and a die can be suspended only
       after its confirm.
     - Waiting for the ``urgent`` run, with urgent reads during data-in.
   * - SR-4
     - A descriptor for a die whose queue is full of programs waits in the command register. It
       blocks the command port, and urgent reads to every die wait milliseconds behind it against
       a limit of 6 cycles.
     - Serious
     - No ordinary descriptor is rejected for a full queue while at most 16 of its die's are
       outstanding. A descriptor for a full queue is rejected with ``REJECTED`` instead of held,
       and each die has one urgent slot.
     - Waiting for the ``reject`` run.
   * - SR-5
     - After ``core_rst_n`` alone the engine restarts with two credits while the codec keeps its
       state and later returns credits for codewords sent before the reset. The engine then counts
       more credits than the decoder has room for.
     - Serious
     - ``core_rst_n`` also resets the codec's interface for the channel, the credit counter starts
       at two, and a credit pulse only returns a credit that was used.
     - Waiting for the ``core_reset`` run, with the decoder model counting its room.
