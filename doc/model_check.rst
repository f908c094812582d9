Model check of the scheduling and suspend protocol
==================================================

The scheduler, the sequencer and the NAND LUNs talk through the die contexts,
the command FIFO and the response FIFO. Before the scheduler RTL was written,
that protocol was checked in two Murphi models under ``model/murphi``. Both have
two dies on one chip enable (LUN 0 and LUN 1 of one target) and two queue
entries per die, the smallest size at which a suspend, a poll, a data phase and
the other LUN's program can meet. ``make model`` (``make -C model/murphi``)
generates the verifiers with rumur, compiles them and runs them one after the
other on four threads. The generated C, the binaries and the logs go to
``build/model``. The whole run takes about five minutes and is not part of CI.

The models
----------

``nce_msgs.m`` is the message model. The scheduler picks from the die contexts,
the sequencer turns each pick into a command FIFO entry, and the PHY side runs
the entries against a model of the target and returns status bytes and
codewords through the response FIFO. Every actor moves on its own, so the model
covers any order of picks, bus cycles, array completions, timer expiries and
decoder credits. The LUN model raises an error on any command that its state
does not expect, and so does the sequencer on any response. A reset of the PHY
domain or of the core domain can come at any point.

``nce_pick.m`` is the pick pipeline, one rule per core clock edge. In one cycle
the sequencer writes the job that the pick left in the pick register the cycle
before, the pick reads the context flops and writes the chosen context and the
pick register, the response path takes one response and writes its die's
context, and the command port writes the urgent slot or the queue. Every unit
reads the flops as they were before the edge. The tables are the ones the RTL
will have: contexts, queues with their head descriptors, urgent slots, the pick
register, the round-robin pointer, the sequencer's record of the selected LUN,
the decoder credits and both FIFOs. The only stalls are a full command FIFO, a
full queue or taken slot at the command port, and the decoder credit. There is
no bypass. The PHY side, the array, the timers and the decoder move between
clock edges.

Checks
------

Reading a field that holds no value is an error in rumur. The models clear
every field that stops mattering, so a check also fails when the logic uses a
stale context field.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Error raised when
   * - Bus ownership
     - Any command other than FFh reaches the target between a LUN's 80h and
       its 10h. A data-out burst follows anything other than an 06h-E0h to
       its own LUN or an earlier burst of that LUN.
   * - Busy LUN
     - A LUN that is busy receives a command other than 78h, FFh, or the
       suspend opcode to a program or erase past its confirm. A suspend or
       resume reaches a LUN with nothing to suspend or resume.
   * - Data
     - A codeword differs from the page contents, the page register was
       cleared by the other LUN's 80h, or a read targets a page whose program
       or erase is suspended.
   * - Status
     - A program or erase completes with PASS before the LUN has finished it,
       or with FAIL on a good page. A read completes with FAIL. A status byte
       arrives that the die's state does not expect.
   * - Order and count
     - A die's completions leave queue order, an urgent completion does not
       match the urgent slot, or a completion has no outstanding operation.
   * - Reset
     - A command other than FFh reaches the target after a PHY or core reset
       and before the FFh.
   * - Deadlock
     - A state other than the final one has no move. The final state has all
       work completed, every LUN ready, both FIFOs empty and every credit back.
       The timers are bounded (see below), so apart from clock edges that
       change nothing every path of the model ends, which rules out livelock
       as well.
   * - Same-cycle write (pick model)
     - The pick and the response path write one context in one cycle, except
       for a read's codeword data returning while its next codeword is picked.
   * - Suspend latency (pick model)
     - An urgent read that finds its die programming or erasing and the bus
       idle has its suspend entry written later than the third cycle after the
       handshake cycle, which is four cycles counting the handshake.

To see that the checks can fire, one fault at a time was seeded into copies of
the models, which were run with smaller workloads. The faults were a suspend with
a poll in flight, no 06h-E0h after a poll, a suspend on a hit page, a lost
resume, a held operation dropped at a PHY reset, credits kept at a PHY reset,
no FFh after a reset, and a program issued during another LUN's data-in. Each
one failed the run with a matching message or a deadlock, after 7 to 60 rule
firings.

Size and what is left out
-------------------------

The first message model let the host submit without limit and used every page
for every operation. It passed 170 million states in 15 minutes without
finishing, so both models were cut down to the following.

* One target with two LUNs and two pages per LUN, each page in a block of its
  own. Programs go to page 0 and erases to page 1, so an urgent read of either
  page meets both a hit and a miss. The pick model reads only page 0 with
  ordinary reads.
* A die holds at most two ordinary operations, the one in flight included.
* Two codewords per page, one decoder credit, a command FIFO of two entries and
  a response FIFO of one. With one credit a read pauses between its codewords
  whenever the credit has not come back.
* Each run is a bounded workload. The message model has four ordinary
  operations, one urgent read and one reset of either domain. The pick model
  has three ordinary operations, one of which can wait in the command port,
  and two urgent reads, and no reset.
* Timers are not counted. A timer expires at any time, but after a busy poll
  it expires again only once the LUN is ready, so a die sees at most one busy
  poll in a row.
* The host sends an urgent read only when the die has none outstanding, so
  the port never holds an urgent read.
* Erases do not fail, and the LUN forgets its FAIL bit once a ready status has
  been read.
* Multi-plane pairs, cache commands, column addresses, the eight codewords,
  the APB side and its reset, register values, PHY cycle timing and the
  descriptor memory latency are not modelled. The sequencer writes one FIFO
  entry per pick, and a data burst is one entry.
* In the message model the pick and the FIFO write are one step. The pick
  register and its cycle are in the pick model.
* ``CTRL.ENABLE`` is not modelled: both models run with it set throughout.
  Release 1.1 changes what an urgent read needs once its suspend has gone
  out, and only when ``ENABLE`` is clear, so the models do not cover that
  change and ``make model`` runs them as they were. The testbench's
  ``urgent`` cases cover it (testbench document).

Results
-------

Last run, four threads, verifier compiled with ``-O2 -mcx16``:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``nce_msgs.m``
     - 29,748,529
     - 135,911,465
     - 161
     - no error
   * - ``nce_pick.m``
     - 13,773,888
     - 45,302,868
     - 65
     - no error

Decisions
---------

Writing the models forced the following choices. The specification takes them
over.

Program beside a suspended LUN
   A program is not eligible while the other LUN on its chip enable has a read
   in progress, unread page data, or a suspended operation. A suspended
   operation counts from the pick of the suspend until the resume has gone out
   behind the urgent read's last codeword, or until the suspended operation has
   completed. This came from the counterexample below.

Return to data output
   Before a codeword, the sequencer sends 06h-E0h with the LUN address and the
   codeword's column unless the previous entry on that target was the same
   read's previous codeword. The first codeword after the completion poll is
   included. 00h alone is not used, because with two LUNs it returns to data
   output the LUN that the last 78h addressed, which may be the other one.

Status while the urgent read runs
   After the urgent read on a suspended die, the poll shows ready with the
   suspend bit still set, and the scheduler takes that as the read being done.
   Ready without the suspend bit while an operation is held is an error.

Suspend that arrives late
   A suspend opcode that reaches a LUN which has just finished is ignored by the
   LUN. The poll after it shows ready without the suspend bit, and the finished
   operation completes with its own status. The testbench NAND model must
   behave so, and the vendor data of the part must confirm it.

Urgent slot
   The slot stays taken until the urgent read completes. The models never send
   a second urgent read of the same die before the first completes. The engine
   rejects such a read, which the models leave out.

Command port
   The models' host never overfills a die queue. The engine rejects a
   descriptor for a full queue with code ``REJECTED`` instead of holding it, so
   no descriptor waits behind it, and the interface document asks the host to
   keep at most 16 ordinary descriptors of a die outstanding. Rejection is left
   out of the models. The suspend latency is counted from the handshake.

No bypass
   The pick sees a slot or descriptor that the port wrote, and a context that
   the response path wrote, one cycle later. The pick runs only in a cycle that
   begins with the pick register empty, so it picks at most every other cycle.
   An idle urgent read still reaches the command FIFO in four cycles.

Context write ports
   The pick writes the chosen context and the response path writes the context
   of its die. They can meet only on a read in data-out, and there the response
   path changes nothing but the decoder count.

Round robin
   One pointer serves every class. In a tie the die after the one picked last
   wins.

Resets
   After a PHY reset the engine returns the credits held for codewords that
   did not reach the decoder. The ECC codec shares the core reset, so a core
   reset restores the full credit count. One FFh per target resets both LUNs,
   and each context polls its LUN with 78h after the reset time before it
   becomes idle. FFh has no completion. An urgent read still in its slot at a
   PHY reset was not issued, so it stays and runs after the FFh.

Urgent read against a due poll
   An urgent read outranks a due poll, so a die whose timer has expired is
   suspended as long as its poll has not been picked.

Counterexamples
---------------

Program beside a suspending LUN
   With the first rule, a program waited only while the other LUN had a read in
   progress or unread page data. The message model failed after 12 rule firings
   and the pick model after 17, both with "80h cleared the data of a suspended
   program". In the message model's trace, die 1 programs page 0 (80h, data,
   10h). The host then queues a program of die 0 and sends an urgent read of
   die 1, page 1. The pick chooses the suspend of die 1. Die 1 is now
   suspending, which is neither a read nor unread data, so the next pick
   chooses the program of die 0. The suspend reaches LUN 1 and LUN 1 suspends,
   then 80h reaches LUN 0 and may clear the page registers that hold LUN 1's
   suspended program data. The same order also keeps the bus for LUN 0's whole
   data-in, so LUN 1's urgent read waits about 86 us. The fix is the first
   decision above.

   Directed testbench case. Map dies 0 and 1 to chip enable 0 as LUN 0 and
   LUN 1, with tPROG long against the suspend latency. Send a program
   descriptor for die 1, and once its 10h has appeared on the PHY, send an
   urgent read of die 1 (another block) and in the next cycle a program
   descriptor for die 0. Run it twice, once with the suspend taking effect
   and once with die 1's program ending during the suspend latency. The
   testbench must check the following.

   * The suspend entry for die 1 reaches the command FIFO at most 6 core
     cycles after the urgent handshake.
   * No 80h addressed to LUN 0 appears with ``phy_ce_n[0]`` low between die
     1's suspend opcode and its resume opcode, or between the suspend and die
     1's program completion when the poll shows the program finished.
   * The urgent read's 00h-30h follows the 78h that shows LUN 1 suspended, and
     its data equals the page contents.
   * Die 1's program completes once, with PASS, and a later read of that page
     returns the programmed data.
   * The NAND model clears the page registers of the other ready LUN on 80h,
     so that a violation shows as wrong data as well.

   A second case replaces die 1's program by an erase and checks that the
   urgent read's 00h-30h is not delayed by a data-in of die 0.
