=============
Design review
=============

The plan was given, with the requirements, to reviewers who had no part in it. They worked
concrete cases through it step by step, recomputed its budgets, and reported only faults that they
could show with a failing case. Every finding below was accepted and the plan was fixed. A second
review of the fixed plan worked the same way, and its cases are SR-1 to SR-5. MC-1 is the
counterexample found by the Murphi models (model check document). The fixes are carried by the
specification, the interface document and the units document. Each row names the runs that cover
its case, and what it still waits for. The bench runs are those of the testbench document, and
all of them pass on the RTL.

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
     - The ``urgent`` run, which sends an urgent read ahead of a queued program of the same page and
       checks the issue order against the reference model.
   * - DR-2
     - The read follows the suspend opcode by about 160 ns while the die is still busy for its
       suspend latency. The read command is lost and data-out returns the old page register.
     - Serious
     - A suspending state, the ``T_SUSPEND`` wait, and a 78h poll that must show the die ready
       before the read.
     - The ``urgent`` run, in which the NAND model flags any command to a busy LUN and a slow
       suspend must be polled again.
   * - DR-3
     - A program ends with FAIL just as an urgent read arrives. The suspend reaches a ready die,
       the read's 00h-30h clears FAIL, and the failed page completes as good.
     - Serious
     - The poll after a suspend tells a suspended die from a finished one by the status bit in
       ``SUSPEND_OPS``. A finished operation completes with its status and the read runs with no
       resume.
     - The ``urgent`` run, with an urgent read timed at the end of a program with an injected
       failure and both completions checked by the reference model.
   * - DR-4
     - A poll result comes back about 31 cycles after its pick. An urgent read inside that window
       suspends a die that the poll then finds ready, and the saved operation completes twice.
     - Moderate
     - A die with a poll in flight is not suspended, and its urgent read waits for the poll
       result.
     - The Murphi message model (``make model``), and the ``urgent`` run's urgent read during a
       poll that finds the die ready.
   * - DR-5
     - After the 78h poll that ends tR the die keeps returning its status byte, and a read with no
       pause returns 4,320 copies of it.
     - Serious
     - Each data-out starts with 06h-E0h, also directly after a poll.
     - The ``workload`` run, whose NAND model returns status until 00h or 06h-E0h and whose read
       data is compared at the decoder port.
   * - DR-6
     - A two-plane erase sent 60h-D0h twice. The first starts a single-plane erase, the second
       address meets a busy die, and one block is reported erased that is not.
     - Serious
     - 60h-D1h, then 60h-D0h.
     - The ``multiplane`` run, with the NAND model checking each sequence.
   * - DR-7
     - A program of plane 0, block 20, page 7 was paired with plane 1, block 41, page 9.
     - Serious
     - Reads and programs pair only with equal pages.
     - The ``multiplane`` run, which offers unequal pages that must issue singly.
   * - DR-8
     - A due poll outranked a streaming read. The page lost the bus at codeword boundaries (4,346
       PHY cycles at best), and two ready dies alternated codeword by codeword.
     - Serious
     - A continuation class directly under urgent, and two decoder credits.
     - The ``workload`` run, whose ``bus_page_cycles`` meets its goal of 4,320.
   * - DR-9
     - After ``phy_rst_n`` the core compared its pointer against a cleared one and saw 754 beats
       available. After ``core_rst_n`` the PHY side popped 23 phantom entries. An unequal APB
       toggle pair replayed the last access.
     - Serious
     - Both halves of each crossing restart together. The first form, one crossing reset asserted
       from either raw reset, was replaced by the reset views of SR-1.
     - The ``core_reset``, ``phy_reset`` and ``apb_reset`` runs. The PHY model checks that no
       cycle comes during a PHY reset or, four cycles into it, a core reset, the NAND model flags
       any sequence it does not expect, and the ``apb_reset`` run checks that no access is
       replayed.
   * - DR-10
     - A PHY reset in a program's data-in leaves 268 encoder beats owed, which shift every later
       page. A read cut at word 200 never returns its credit, and after a few such resets reads
       wait forever.
     - Serious
     - The credit and encoder beat counts stay outside the PHY flush. Owed beats are taken and
       dropped, reserved credits are returned, and a codeword started toward the decoder is
       finished.
     - The ``phy_reset`` run, with resets in a data-in and in a data-out, after which traffic
       completes with correct data, the encoder stream in step and both credits back.
   * - DR-11
     - ``NUM_DIES`` above 16 could not be mapped. Eight chip enables of two LUNs give 16 dies, and
       20 dies would give 12.8 entries a die.
     - Moderate
     - ``NUM_DIES`` is 8, 16 or 32, with ``NUM_DIES`` / 2 chip enables.
     - Synthesis at ``NUM_DIES`` 8 and 32 (synthesis document), which maps both sizes and proves
       them equal to the RTL, and ``make bench-sizes``, in which every bench run passes on the RTL
       at 8 and at 32 dies (testbench document, section "Other sizes"). Neither size is simulated
       as a netlist.
   * - DR-12
     - About 6,000 scan flops at 63.5 um2 take 381,000 um2 of the 430,000 um2 estimated. A
       realistic 550,000 to 615,000 um2 gives 58 to 61% utilization in the planned core.
     - Serious
     - 605,000 um2 and a core of about 3,250 x 810 um as the plan's estimates, recomputed from the
       first synthesis as 624,272 um2 and 3,273 x 818 um.
     - The first synthesis's cell count by class (synthesis document) and the floorplan's
       utilization check (``scripts/check_floorplan.tcl``), which finds 53.2% on the current
       netlist.
   * - DR-13
     - With a bound of one destination period, 20 ns, on a core-to-PHY pointer, one bit arrives at
       19 ns and the others at 1 ns. The PHY side samples 1110, three entries ahead, and sign-off
       passes it.
     - Serious
     - Each crossing is bounded at 8.695 ns in both directions, with ``-ignore_clock_latency`` and
       a hold false path.
     - The crossing constraints, and sign-off's timing of them on the routed design, with
       extracted parasitics at every corner (run 10: slack, constrained and exceptions pass).
   * - DR-14
     - The instance budget left out about 1,500 macro ties, up to 3,500 ties on flops without
       reset, and the fanout-8 scan enable and reset trees.
     - Moderate
     - The size table has those rows, and storage flops have no reset, with their reset pins
       tied.
     - The first synthesis's cell count by class (synthesis document), and the count after
       placement in the floorplan document, with 1,534 tie cells. After the clock tree, hold
       fixing and repair the block has 39,274 placed cells without fill (run 10).
   * - SR-1
     - ``phy_rst_n`` asserts in the middle of a core cycle and clears the core side's read staging
       pointer halves at once, while core logic samples them. Core flops fed from them can take a
       mix of old and cleared bits or go metastable.
     - Serious
     - No reset clears a flop of another domain. Each domain flushes its half of a crossing
       synchronously while its view of the other reset shows reset. Pointers and toggles cross on
       three-flop synchronizers, one more than the views, and the live side ignores them while
       its view shows reset.
     - The ``core_reset``, ``phy_reset`` and ``apb_reset`` runs, the Murphi message model's reset
       of the PHY or the core domain, the crossing constraints, and sign-off's crossing and timing
       checks on the routed design (run 10).
   * - SR-2
     - Dies 0 and 1 share chip enable 0. Die 1 has finished tR and waits for a credit, and a
       program on die 0 sends 80h, which clears die 1's page register. Die 1's read then returns
       wrong data.
     - Serious
     - A program is not issued while the other LUN on its chip enable has a read in progress or
       unread page data. The bench's NAND model clears the page registers of idle LUNs on 80h.
     - The ``lun`` run, with a program beside another LUN's unread page and beside a read in
       progress.
   * - SR-3
     - An urgent read arrives while its die is in a program's data-in. The suspend opcode and its
       address cycles land between 80h and 10h, and the NAND takes them as part of the program.
     - Serious
     - A program's bus sequence from 80h to 10h is not interrupted, and a die can be suspended only
       after its confirm.
     - The Murphi models, which fail on any command between a LUN's 80h and its 10h, and the
       ``urgent`` run, whose urgent reads of both LUNs of a target arrive during a data-in. The
       bench checks that no other command reaches the target before the 10h, that the suspend and
       the other LUN's read follow it, and that all three complete correctly.
   * - SR-4
     - A descriptor for a die whose queue is full of programs waits in the command register. It
       blocks the command port, and urgent reads to every die wait milliseconds behind it against
       a limit of 6 cycles.
     - Serious
     - No ordinary descriptor is rejected for a full queue while at most 16 of its die's are
       outstanding. A descriptor for a full queue is rejected with ``REJECTED`` instead of held,
       and each die has one urgent slot.
     - The ``reject`` run, in which 16 descriptors of one die fit and no more than 18, and later
       descriptors to every die are still taken. Urgent reads of two erasing dies follow
       descriptors rejected for a full queue directly, and each suspend reaches the PHY port within
       the suspend latency bound.
   * - SR-5
     - After ``core_rst_n`` alone the engine restarts with two credits while the codec keeps its
       state and later returns credits for codewords sent before the reset. The engine then counts
       more credits than the decoder has room for.
     - Serious
     - ``core_rst_n`` also resets the codec's interface for the channel, the credit counter starts
       at two, and a credit pulse only returns a credit that was used.
     - The ``core_reset`` run, with the decoder model counting its room.
   * - MC-1
     - Die 1 programs on LUN 1 of chip enable 0, and an urgent read of die 1 picks its suspend.
       Die 1 is then suspending, which is neither a read nor unread data, so the next pick takes a
       queued program of die 0 on LUN 0. Its 80h reaches the target after the suspend and can
       clear the page registers that hold die 1's suspended program data. Both Murphi models
       failed on it.
     - Serious
     - A program is also held back while the other LUN on its chip enable is suspending or
       suspended, from the pick of the suspend until the resume has been written or the suspended
       operation has completed.
     - The Murphi models (``make model``), which pass with the fix, and the directed case of the
       model check document in the ``lun`` run. The other LUN's 80h must wait for the resume, or
       for the program's completion when the suspend comes too late, and the suspended program's
       page reads back correctly. The NAND model spoils a suspended program on 80h.

Release 1.1
===========

The plan of release 1.1 (the ECO document, with the interface and specification documents and the
RTL change) was given, with the requirements, to one reviewer who had no part in it. The reviewer
worked the cases of the table below through it without the RTL and reported eleven faults. Where a
finding depended on RTL that the reviewer could not see, the row says what the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - Die 4's suspend poll finds its program done, so the die is idle with the suspend kind and its
       urgent read waits in the slot. A PHY reset then clears ``INIT_DONE``. If the new term
       ``suspend_sent`` still held, the urgent read would go out before the FFh sequence.
     - Serious, if it held
     - None needed in the RTL. The PHY-reset flush takes every idle die to the uninitialised state
       and every halted die to the aborted state, the reset sequence rewrites the kind, and a core
       reset clears it, so ``suspend_sent`` is 0 from the flush until the die has been reset and
       picked again. The interface document now says that an urgent read left in its slot by a PHY
       reset waits for ``ENABLE`` and the reset sequence like a new one.
     - No directed run. The reference model fails any operation that starts with ``ENABLE`` clear
       in every run, and the ``phy_reset`` run aborts suspended operations with ``ENABLE`` set. A
       PHY reset that falls in a suspend with ``ENABLE`` clear is not aimed at by any run, which
       the README lists.
   * - ECO-2
     - The remap procedure cleared ``ENABLE`` before waiting for completions. Queued descriptors
       and urgent reads whose suspend was not yet picked are issued only with ``ENABLE`` set, so
       firmware waited for ever.
     - Serious
     - The procedure now waits for every completion with ``ENABLE`` set, then clears it, writes the
       map and sets it again (interface document, section "Die map writes").
     - The ``registers`` run's case of a suspend not picked, in which an urgent read and an erase
       taken with ``ENABLE`` clear are not issued until it is set again. No run follows the whole
       remap procedure.
   * - ECO-3
     - A ``DIE_MAP`` write with ``ENABLE`` clear to a die that is suspended moves its target while
       its urgent read and resume are still to go out. The outcome was not stated.
     - Moderate
     - Stated as undefined in the interface document: a die's entry must not change while it has
       work queued, in flight or in its urgent slot, which the remap procedure ensures. The engine
       does not check it, because release 1.1 keeps to the two rules of its change.
     - None. Listed as a weakness in the README.
   * - ECO-4
     - The plan named no bench cases, and nothing ran at 8 or 32 dies, where the chip enable field
       and the die index have other widths, so a mutant of ``< NUM_CE`` to ``< 8`` would survive.
     - Moderate
     - The bench checks both changes at 16 dies and through the other sizes' runs at 8 and 32
       (testbench document, release 1.1).
     - The ``registers`` run's die map cases at 8, 16 and 32 dies (``make eco1-bench-sizes``),
       with a chip enable of ``NUM_DIES`` / 2 at 8 and 16, and the mutant check of ``nce_eco1``.
   * - ECO-5
     - The Murphi models do not model ``ENABLE``, so they neither cover change A nor would find a
       fault in it.
     - Moderate
     - The model check document says so. Change A is checked by the bench.
     - The ``urgent`` run's cases with ``ENABLE`` clear (suspend pending, during the suspend
       latency, during a poll), and the ``reject`` run's suspended dies.
   * - ECO-6
     - Hooking 16 new gates to the ``start_ok`` register output breaks the fanout limit, and the
       buffer that fed only the replaced NAND3 pins would be left without a load.
     - Moderate
     - Each die's term takes ``start_ok`` from the buffered copy that its flag already reads, so
       the tree keeps its loads. The plan stops on any cell left without a load, and repair
       buffers the register outputs that the patch loads past the fanout limit.
     - The final report of the ECO (no slew, load or fanout miss) and sign-off's electrical and
       structure checks.
   * - ECO-7
     - If ``answer_error`` were held by a mux in front of its D pin, ORing the refusal into D would
       change the held value between accesses.
     - Serious, if it held
     - None needed. The register is clocked through a clock gate enabled by ``reg_req``, and its D
       pin is ``reg_error`` itself, which the equivalence check confirms.
     - Sign-off's equiv and rtl checks, and ``make eco1-equiv``.
   * - ECO-8
     - Fill cells are removed where new cells go, which would count as removed start cells in the
       ``placement`` row of ``[frozen]``, and the grid was in no row of it.
     - Moderate
     - The rows are filled again with the same names wherever the gaps are unchanged. Sign-off's
       frozen check counts the cells of the netlist, and passed with ``placement`` kept. The grid
       is not changed by the ECO and is checked by sign-off's grid and IR checks.
     - Sign-off's frozen, grid and ir checks of ``nce_eco1``.
   * - ECO-9
     - New cells need pin access where kept wires run, and nets whose pins changed lose all their
       wires, which changes release 1.0's wire delays on those nets.
     - Moderate
     - The router may move neighbouring wires, and each net rerouted is counted in the frozen
       figure ``nets_rerouted``, which a goal bounds. Timing is judged again on the extracted
       wires of the whole block.
     - Sign-off's frozen, routing, drc and slack checks of ``nce_eco1``.
   * - ECO-10
     - The final netlist was to be proved equal only to the patched synthesis, which leaves a
       synthesis fault undetected.
     - Moderate
     - Sign-off's rtl check proves the final netlist against the patched RTL as well, and so does
       the project's own equivalence run.
     - Sign-off's equiv and rtl checks, ``make eco1-equiv``.
   * - ECO-11
     - The plan placed change A inside the pick loop and gave change B six levels of logic. The
       compare and refusal take about eleven levels before release 1.0's write decode.
     - Minor
     - The ECO document now places change A on the state-to-flag path ahead of the loop and gives
       change B's depth. The patch logic is mapped against a timing budget.
     - The run record's worst paths before and after.

Release 1.2, the 130 MHz grade
==============================

The plan of the 130 MHz grade was reviewed twice. The first review gave GRADE-1 to GRADE-5. A
second reviewer, who had no part in the plan, then got the requirements and the plan with the
released documents, scripts and run records, worked the grade's budgets through from release 1.1's
sign-off figures, and reported five more faults, GR-1 to GR-5. Both reviews found the crossing and
raw-reset bounds, the descriptor queue paths, the shift mode, the IR drop and the cycle-count
goals sound at 7.692 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GRADE-1
     - The floorplan stage sizes the core from the netlist. A netlist mapped for a period 1 ns
       shorter gets 217 rows and a die of about 3,290.9 x 827.8 um, over the die area goal, and
       the ``core_clk`` pin and the east pins move with the edge's middle.
     - Serious
     - The grade's floorplan stage reads die, core, rows, tracks, pins, SRAM places and blockages
       from release 1.1's final DEF, and its grid stage builds the straps at the pitch and offset
       read there and compares every strap. The stages are the grade's own, in ``build/130mhz``.
       The starting utilization is measured, 52.9%.
     - Sign-off's ``frozen`` check against release 1.1's final DEF (ports, pins, pin order,
       outline), and ``make 130mhz-lef-pins``, which compares the grade's LEF with release 1.1's
       pin by pin (runs 24 and 26).
   * - GRADE-2
     - A tick is 0.985 us at 130 MHz. With the reset values a read's first poll comes 44.3 us after
       its 30h, before tR (50 us), and programs and erases poll about 12 and 39 times too often.
       The bench can't show it, because its NAND model scales its tick with the engine's period.
     - Serious
     - The interface and integration documents give the grade's tick, the firmware values 51, 915,
       3,047, 21 and 11 written before ``ENABLE`` is set, and the 4.03 ms range.
     - ``make 130mhz-timer-poll``: 50.700 us from 30h to the first 78h with the grade's values,
       45.140 us with the reset values, and the rule of at least 50 us seen to fail on the
       latter.
   * - GRADE-3
     - The flow read run 11 0.16 ns slower than sign-off and release 1.1 0.186 ns faster on the die
       map write enable. A flow closed at +0.16 ns there would leave about -0.03 ns at sign-off.
     - Serious
     - The gap was measured on the grade's first routed layout on every endpoint in both views. It
       ran from -0.083 to +0.435 ns, sign-off reading slower on the die context's flags. The flow
       repairs setup with a margin of 0.55 ns. The sentences of run 11 and the README that gave
       the gap one sign are corrected.
     - Runs 23 and 24, and ``make 130mhz-gap`` on every layout.
   * - GRADE-4
     - The reset check's bench has a fixed 8.695 ns period, the bench at other sizes and the races
       landing check pass none, and the shared sign-off table binds both modes to the 115 MHz
       constraints.
     - Moderate
     - The grade has its own constraints and mode table, with every crossing and reset bound
       from one period variable. The own checks take a period setting whose default stays
       8.695 ns.
     - Each grade check's log prints 7.692 ns (``make 130mhz-own-checks``),
       ``make 130mhz-period-case`` fails each check run at another period, and sign-off's
       ``sdc`` check holds the grade's constraints to its limits.
   * - GRADE-5
     - The 512x32 read staging macros give their data 6.56 to 6.78 ns after the clock at the slow
       corner. With derate and setup that leaves about 0.16 ns for wire and skew, and the
       0.1 ns skew bound gives no room.
     - Serious
     - After the tree is built with the 0.1 ns bound, the clock stage moves each read staging
       macro's clock pin up the tree and delays the clock behind its capture registers' gate,
       a step at a time, until the read path has 0.5 ns on estimated wires and while the next
       stage keeps 2 ns. Two levels and two buffers were taken on each macro.
     - The grade's path report lists the read paths of all six SRAMs with their clock arrivals
       (``make 130mhz-paths``, run 24).
   * - GR-1
     - The plan's port figure, +0.54 ns on the core reset, is not the worst. From release 1.1's
       figures ``scan_out[1]``, whose chain ends 2,358 um from its pin, keeps +0.20 ns, and
       ``cpl_ready`` +0.40 ns.
     - Moderate
     - None needed in the stitch. Port buffers and repair on the grade's own netlist give
       ``scan_out[1]`` +0.744 ns and ``cpl_ready`` to ``u_cpl.count_erase`` +0.819 ns in
       sign-off's view of the first routed layout.
     - Sign-off's port budgets in every run, and the run 23 record.
   * - GR-2
     - Replacing the 0.1 ns skew bound with planned arrivals loosens it for all 5,350 core
       registers. Run 04 failed hold at an SRAM input with a 0.2 ns bound.
     - Moderate
     - The bound stays for the whole tree, and the two offsets are a step of their own after it,
       on the read staging macros and the gated branch of their capture registers only.
     - Sign-off's hold at the fast corner on every SRAM input (run 24).
   * - GR-3
     - The hand-off check reads the sky130 reference views and stops without them, and the
       grade's plan leaves the reference out.
     - Minor
     - The grade's function is release 1.1's RTL, so its hand-off carries release 1.1's sky130
       reference views.
     - ``make handoff-130mhz``.
   * - GR-4
     - ``T_ERASE`` = 3,047 ticks is 3,000.003 us at 7.692 ns, 1 ppm over tBERS. The
       specification's range of 1.5 times tBERS becomes 1.34 times.
     - Minor
     - The values stay as planned. The interface document gives each value's margin over its
       reference time and the range, and 3,048 for a core clock that may run fast of 130 MHz.
     - The interface document. ``make 130mhz-timer-poll`` times ``T_READ`` only.
   * - GR-5
     - The floorplan check holds the starting utilization to 53% within a point, and a grade
       netlist more than about 4% larger would fail it on the fixed outline.
     - Minor
     - The target stands. On the fixed outline the check leaves out the utilization setting,
       which sizes nothing, and holds the measured figure, 52.9%, to 53%.
     - ``make 130mhz-floorplan-check``.

Release 1.3, the 32-die derivative
==================================

One reviewer read the derivative's plan with the specification, interface, synthesis and
floorplan documents, the scheduler, die contexts and queue, the bench's package and top, and the
released sign-off configurations, and reported D32-1 to D32-3. Once the patches, constraints and
floorplan scripts existed, a second reviewer who had no part in them read the RTL patch, the bench
patch, the three constraint files and the floorplan settings and scripts once, worked the queue
addresses, the tag rule, the die map, the port lists, the outline and the pins through, ran eight
bench runs at 32 dies, and reported D32R-1 and D32R-2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D32-1
     - The bench's ``reject`` run at 32 dies with 16 entries a die, engine disabled, queues 18
       erases on die 0 and 9 on each of 30 more dies, 291 tags against a pool of 256, and ends
       with "no free tag". On the ECC streams a page is named only by its tag, so the codec can't
       tell two live pages apart once tags repeat.
     - Serious
     - A descriptor is named by its die and tag. The tag is unique among its die's outstanding
       descriptors, and both ECC streams carry the die beside the tag (``ecc_enc_req_die``,
       ``ecc_dec_die``). The bench keeps a tag pool per die and matches by die and tag.
     - The ``reject`` run at 32 dies, and the new ``full_queues`` run, which fills all 32 queues
       to 16 with the same tags on every die and matches every completion, encoder request and
       decoder codeword by die and tag (run 30).
   * - D32-2
     - The plan read the synthesis estimate of the pick loop (0.04 ns at 32 dies) as a figure
       before wires, and listed restructurings that the RTL already has. A multicycle on the
       loop would pass a half-settled pick, since the flags reload every cycle.
     - Serious
     - The first layout is of the 32-die RTL with only the depth and tag changes, and the four
       paths are read on sign-off's wires. None missed, so the RTL is unchanged and the loop
       has no exception.
     - The watched paths of runs 28 and 29: pick loop +0.680 ns, urgent flags +0.974 ns, pick to
       row address +0.367 ns, die map write enable +1.713 ns on the closing layout.
   * - D32-3
     - With the released defaults ``nce_top`` elaborates 16 dies, the bench sets the size by a
       define that also overrides the design's parameter, and gate simulation can't set
       ``NUM_DIES`` on a flat netlist.
     - Serious
     - The derivative's patch sets ``nce_top``'s defaults to 32 dies and 16 entries a die, and the
       bench's and model's to match. The bench passes no parameter without a size define. The
       released trees never take the patch.
     - Sign-off's ``design``, ``bench``, ``gatesim`` and ``equiv`` on the derivative's RTL and
       netlists, every run noting 32 dies (run 30), and the clean-checkout rebuild of releases 1.0
       to 1.2 with their final DEFs byte-equal.
   * - D32R-2
     - The specification's pin table gave the command and completion ports 102 pins. The port list
       and the pin stage give 66 + 34 = 100, and with 102 neither column adds up to its total.
     - Minor
     - Corrected to 100.
     - The pin stage's DEF, 424 pins.
   * - D32R-1
     - The plan puts the sequencer beside the scheduler, but in the closing layout only 3% of the
       sequencer's 250 registers lie within 100 um of the scheduler's box, and their median lies
       616 um from it, near the register file at the east end.
     - Minor
     - Three placements were tried and judged at placement and global route (runs 28 and 29): a
       fence of the sequencer with its fan-in (19,885 congested places), a box of its registers
       alone beside the scheduler (12 tracks of overflow, pick loop -0.401 ns at placement), and
       the register file's box moved to the south-east corner so that the die walk would follow
       it (7 tracks of overflow, the median register 695 um away). The sequencer's control
       registers follow the die map's 160 registers, the contexts' east half and the scan order,
       so none of them brought it closer without overflow. The layout keeps the sequencer where
       the placer puts it, and sign-off's worst path, its row address, keeps +0.337 ns. The
       README lists it as open.
     - The three attempts' figures in run 29, and the watched paths of every layout.

Release 1.4, spare cells
========================

Two readers reviewed the spare cell plan before any layout, and reported SP-1 to SP-5. Once the
stages, the spare map and the sign-off configuration existed and a first candidate had passed
sign-off, a reviewer who had no part in them read the stage scripts, the plan script, the map's
generator, the generated map and the sign-off configuration once, checked them against both
final DEFs and sign-off's timing, and reported SPR-1 to SPR-11. The layout was changed for
SPR-1, SPR-3, SPR-5 and SPR-9, and signed off again (run 35).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - A spare flop with its clock tied low is an unclocked register pin, which sign-off's
       ``constrained`` check fails, and leaving the clock to a later fix gives that fix no clock
       or reset.
     - Serious
     - Each spare flop is clocked and reset from its domain's trees and holds 0 from reset on.
       Release 1.1's free-running leaves have room for 16 loads against 270 flops, so most flops
       join leaves behind clock gates, and some join free-running nets above the leaves (the
       spare cell document, section "Clocks and resets"). The spare map names every flop's nets
       and each cluster's nearest free-running clock net with room.
     - Sign-off's ``constrained``, ``clocks``, ``slack`` and ``frozen`` on ``nce_spares`` (run
       35), and ``make spares-cost``.
   * - SP-2
     - The project's floorplan and scan check counts every scan flop as a chain member and would
       fail on 270 spare flops in no chain, with their scan enables off ``scan_en``.
     - Serious
     - Given the spare map, the check leaves out exactly the flops that it lists, reports their
       count, and still fails on any other flop outside a chain.
     - ``make spares-floorplan-check``, and ``make spares-floorplan-case``, in which one
       chained flop is cut from its chain and a map leaves out one spare flop.
   * - SP-3
     - Forty to fifty clusters give no 150 um reach, and one cluster in reach can't hold a fix of
       30 gates and 4 flops.
     - Serious
     - The plan places clusters by a coverage search, so that every logic cell has two in
       reach: 135 clusters.
     - ``make spares-coverage`` on the final DEF (largest nearest and second-nearest distance),
       and ``make spares-coverage-case``, which takes out the cluster whose loss costs most.
   * - SP-4
     - A metal-only change can add no buffer, delay cell or diode, and release 1.1's ECO needed 23
       buffers and 21 hold cells.
     - Serious
     - Each cluster holds two buf_2 and a buf_4, two dlygate4sd3_1 and an antenna diode.
     - The spare map's counts by kind, which its generator checks against the mix in every
       cluster, and ``make spares-map-case``.
   * - SP-5
     - 27 tied pins on three tie cells is a tie net over the fanout limit of 8.
     - Serious
     - One tie cell for every eight tied pins, four a cluster.
     - Sign-off's ``electrical`` fanout check on ``nce_spares``, and the map's generator, which
       fails on a tie net over 8 loads.
   * - SPR-1
     - On the first candidate, 2,711 recovery checks moved by more than 5 ps, the worst by
       2.0 ns, a data setup by 0.72 ns, clock arrivals by up to 101 ps, and the worst hold fell
       from +0.082 to +0.070 ns. The plan expected release 1.1's timing within a few ps.
     - Serious
     - The plan now keeps clock joins off nets that have a register with less than 0.12 ns of
       hold below them, and resets off nets that drive further reset buffers where it can. The
       worst hold is +0.085 ns. Resets and clocks that took a spare still move by more than a
       few ps (the spare cell document, section "What the spares cost"), which the release
       lists.
     - ``make spares-cost`` in run 35, against release 1.1 on sign-off's wires.
   * - SPR-2
     - Only 12 of 272 flops were on free-running leaves, 16 more on free-running nets above the
       leaves, the rest behind clock gates, and stubs ran to 711 um. SP-1 can't be met on this
       tree without new clock cells.
     - Serious
     - Kept, as SP-1's row says: the tree has no more room, and the plan adds no cell but the
       spares. The plan report now counts the three kinds of clock net apart, and the spare
       map's cluster table names the nearest free-running net with room.
     - The plan report, and the spare cell document's table.
   * - SPR-3
     - 189 of 272 spare flops joined reset nets that drive further reset buffers, which slowed
       every reset behind them (the 2.0 ns above).
     - Serious
     - A spare's reset joins a net that drives only resets unless another is 150 um nearer: 170
       of 270 now do.
     - The plan report, and ``make spares-cost``.
   * - SPR-4
     - 536 of 544 tie nets use Metal3 or above, against the plan's Metal1 and Metal2, and no
       script checks that each pin has a branch of its own.
     - Serious
     - Three ways of keeping them in Metal1 and Metal2 failed (run 34), and the release lists
       the target as missed. The tie cells are now packed beside the flops, in the middle of
       the cluster. The branch topology stays unchecked and is listed.
     - The spare map's generator, which counts the tie nets by their highest layer.
   * - SPR-5
     - Coverage passed by 0.1 um, measured to a cluster's mean, with cells up to 51.5 um from
       it, and the plan script did not fail on a reach over 150 um.
     - Serious
     - Clusters are packed within three rows and 30 um of their place, so that no spare lies
       more than 38.3 um from its cluster's mean, and the plan fails above 150 um. The check
       still measures to the mean.
     - ``make spares-coverage`` and the plan report.
   * - SPR-6
     - 135 clusters and 2,970 cells against the plan's estimate of about 80 and 1,760, which
       fits a reach near 200 um.
     - Minor
     - The spare cell document derives the count and the run record gives the search.
     - Run 34.
   * - SPR-7
     - The goals cited a document by file name, the nets-rerouted bound was fitted rather than
       derived, and the reason said that nothing else changes although the router moved
       release 1.1 nets.
     - Serious
     - The configuration cites the spare cell document by title, derives the bound from the new
       nets, the joined nets and the neighbours that the trial layouts moved, and its reason
       says that no cell of release 1.1 is moved, removed or resized.
     - Sign-off's ``goals`` and ``frozen`` (run 35).
   * - SPR-8
     - The cluster table's ``leaf_level`` column lies outside the brief's format, no row names
       a free-running leaf, APB rows name nets up to 3.3 mm away, and the generator did not
       check the flops' tied pins or the mix.
     - Minor
     - The generator now checks every tied pin and each cluster's mix. The column is kept and
       the integration notes explain it and the APB distances.
     - ``make spares-map-case``.
   * - SPR-9
     - The route and final stages ended without error on router violations or antenna faults.
     - Minor
     - Both now stop on either.
     - The stage scripts.
   * - SPR-10
     - Fill came out only where a spare went, no release 1.1 cell moved, and the spares are at
       least 10.45 um from the SRAMs.
     - Note
     - None needed.
     - Sign-off's ``frozen`` and ``placement``.
   * - SPR-11
     - For a metal-only fix: every tie net holds eight pins and there is no tie-high, and release
       1.1's cells are ``PLACED``, not locked.
     - Note
     - The integration notes tell a later change to free a pin before it needs a 0, to store a
       1 inverted, and to lock release 1.1's cells before any placement command.
     - The integration notes, section "Spare cells (release 1.4)".

Release 1.5, the metal-only fix
===============================

Two readers reviewed the plan of the metal-only fix, with release 1.4's netlist, spare map and
release 1.1's fix logic, before any design work, and reported MO-1 to MO-7. Each row gives the
fix that the work took and the test or run that covers it. Once the patches, the fix netlist,
the metal stages and the sign-off configuration existed and a layout had passed sign-off, a
reviewer who had no part in them read them once and reported the MOR rows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO-1
     - Release 1.4 has no ``STATUS`` write decode, so a full 10-bit match costs about nine gates
       and the fix about 25, which one cluster can't hold.
     - Serious
     - The fix was sized from release 1.4's netlist. Its read multiplexer has a full match of word
       1 (``_14287_``), which the fix taps, so the fix is 16 gates and two flops on five clusters.
       A first version with its own match loaded the address flops and cost 0.145 ns of setup.
     - The mapping report, the plan's equivalence proof, runs 39 and 40.
   * - MO-2
     - The spare flops nearest the bridge are reset by APB reset nets, so a fix flop on one clears
       on an APB reset.
     - Serious
     - The mapper takes only spare flops whose clock traces back to ``core_clk`` through buffers
       and whose reset traces back to the core reset: ``spare_124_flop1`` and
       ``spare_128_flop0``, both on free-running nets.
     - Sign-off's ``equiv`` and ``crossings`` on ``nce_eco2``, the bench's APB-reset-alone case,
       and ``make eco2-xcheck``, which samples both fix flops.
   * - MO-3
     - A set taken from the error answer alone sets ``ADDR_ERROR`` on every refused die map
       write.
     - Serious
     - ``ADDR_ERROR`` comes from release 1.0's address-not-listed term (the four inputs of its
       AND4), ``MAP_REFUSED`` from the held answer with a write to a listed die map address.
     - The bench's reads and writes of 0x140 and refused writes to 0x10C, and
       ``make eco2-bench-case`` with ``ADDR_ERROR`` from the error answer.
   * - MO-4
     - With the address match alone as read-back select, a write to ``STATUS`` returns the bits.
     - Serious
     - The fix forces the read data term of the existing AOI in front of the answer register,
       which gives 0 on every write whatever the term.
     - The bench's write of ``STATUS`` with both bits set, which checks ``apb_prdata`` 0, and
       ``make eco2-bench-case`` with a read-back on writes.
   * - MO-5
     - The hold-and-splice route was untried, and the standard ECO route reroutes touched nets
       whole, re-places fill and can drop Metal5 wires.
     - Serious
     - The route stage holds every other net as special wiring and routes the fix's 44 nets on
       Metal2 to Metal4. The mapper refuses any tapped net or tie net that reaches Metal5, and
       fill stays as placed.
     - Sign-off's ``frozen`` (``base_layers``, ``layers``) on ``nce_eco2``, ``make eco2-masks``
       and ``make eco2-route-case`` and ``eco2-masks-case``.
   * - MO-6
     - The exact rerouted-net count left out the two nets of a moved clock or reset pin.
     - Serious
     - No clock or reset pin moved. The count is the 18 new nets, 11 tapped nets, the 2 read
       data terms whose answer register pin moved and the 13 tie nets, 44 in all.
     - The ``nets_rerouted`` goal of ``nce_eco2``, with minimum and maximum 44.
   * - MO-7
     - The spare map's fallback clock column names trunk nets that break the spare plan's rules
       in 119 of 135 clusters.
     - Serious
     - No fix flop's clock pin moved. Release 1.5's spare map regenerates the column under the
       plan's rules and marks the spares used.
     - ``make eco2-spare-map-check`` and ``eco2-spare-map-case``.
   * - MO risk
     - Taps on the refusal cone load release 1.4's worst setup path, 150 to 220 um nets carry one
       diode a cluster, and tie net cuts reach Metal4 more often than planned.
     - Note
     - ``MAP_REFUSED`` is taken a cycle later from the held answer. Worst setup fell by 15 ps.
       The longest new net is 160 um and every net passes the antenna check. Four of the 13 tie
       nets that the fix let go of reached Metal4, none Metal5.
     - ``make eco2-cost``, sign-off's ``antenna``, the route's layer report.
   * - MOR-1
     - The fix's wires came within the clock nets' non-default spacing at 8 places (Metal3 and
       Metal4, beside ``clknet_6_18_0_core_clk`` and ``clknet_6_17__f_core_clk``), because held
       as special wiring the clock nets no longer showed the router their rule. The final stage
       counted only violations, and the router only warns here.
     - Serious
     - The route stage puts a blockage round every clock wire near the fix, as much wider as the
       rule's spacing exceeds the layer's. The final stage fails on any place inside a
       non-default rule's spacing.
     - The final stage's report (0 places), which failed on the earlier layout with 8 (run 39).
   * - MOR-2
     - Every ``STATUS`` read of the bench drove 0 on ``apb_pwdata``, so an RTL that clears the bits
       on a read whose write data has them set passed.
     - Minor
     - The sticky case reads ``STATUS`` three more times with ones on the write data.
     - ``make eco2-bench-case`` (``read-clear``).
   * - MOR-3
     - A die map read was tested only with ``ENABLE`` clear, so an RTL that sets ``MAP_REFUSED``
       on a read that the die map would refuse passed.
     - Minor
     - The sticky case reads ``DIE_MAP[3]`` with ``ENABLE`` set and checks both bits clear.
     - ``make eco2-bench-case`` (``read-refused``).
   * - MOR-4
     - The cost report on disk predated the layout that it named.
     - Minor
     - It was written again from the sign-off of the final layout. The cost rules already refuse
       extracted wires older than the database.
     - ``make eco2-cost`` in runs 39 and 40.
   * - MOR-5
     - ``[frozen]`` kept Via4 to TopMetal1 but not TopVia2 and TopMetal2.
     - Minor
     - Both are kept now. The block draws nothing on them, and the mask comparison covers every
       layer.
     - Sign-off's ``frozen`` on ``nce_eco2``.

Release 1.6, the low-power base revision
========================================

Two readers reviewed the plan of the low-power base revision, with the landed project, before any
design work, and reported LP-1 to LP-8. Each row gives the fix that the work took and the test or
run that covers it. Once the power document existed, one reader who had no part in it read the
plan against release 1.5's breakdown once, recomputed it from sign-off's per-instance power, and
reported PPR-1 to PPR-5. Once the power patch, the spare and power recovery stages and the
configuration existed, a reader who had no part in them read them once and reported the LPR
rows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - Three of the five planned measures (SRAM enables, capture, output and skid registers) are
       worth about 0.1 mW, because those already load only on valid data.
     - Serious
     - The plan was rebuilt on sign-off's per-instance power of release 1.5. Free-running flops
       and their clock buffers take 13.3 of the 14.02 mW, so the measures are clock gates on
       free-running registers, the tree's sizing and sizing after routing.
     - The breakdown and plan in the power document (``make lp-power-table``), and the
       before-and-after table on ``nce_lp`` (``make lp-power-compare``).
   * - LP-2
     - The baseline left out the free-running spare flops (about 3 uW each) and the new gates.
     - Serious
     - Free-running core spare flops only where the 150 um rule needs them, the others behind
       nearby gates. The measured cost is 4.9 uW a flop before its tree share, which the plan
       uses.
     - The spare map's ``free_running`` and ``reset_domain`` columns, ``make lp-spares-check``
       and the spares' share in the power table.
   * - LP-3
     - A ``dont_touch`` spare flop stops the tree builder, and a free one meets the place
       stage's repair.
     - Serious
     - Spares go in inside the tree stage once the port buffers stand, gates held at once, flops
       held right after the trees, which must take every spare flop as a sink.
     - The tree stage's after-trees check, which fails on a spare flop that is no sink as
       planned, and ``make lp-spares-check`` (unresized spares) on the final layout.
   * - LP-4
     - A gate at the root of its subtree sees the clock 0.5 to 1.0 ns early, so an enable from
       the pick or the sequencer that reads +0.7 ns at placement can fail after the tree.
     - Serious
     - Every gate's enable slack, and the worst slack of paths from and to its registers, is
       read on the built tree with propagated clocks (``make lp-gate-report``). A gate is kept
       only with more than the 0.435 ns gap there.
     - The gate report in run 43, and sign-off's gating checks in ``slack`` on ``nce_lp``.
   * - LP-5
     - The spare search ran before the port buffers, tree, repair and hold cells that set the
       coverage.
     - Serious
     - The search runs after the port buffers, counts port pins, and covers every open bin of
       the core, so cells added later are covered wherever they land.
     - ``make lp-spares-check`` and ``lp-spares-check-case`` on the final DEF.
   * - LP-6
     - The bench checks order and data, not cycles, and a longer run reads lower power.
     - Serious
     - A trace of every port transaction of the workload run with its cycle, compared on release
       1.5's RTL, release 1.6's RTL and its final netlist. ``workload_ns`` is read beside
       ``workload_energy_nj``.
     - ``make lp-trace-final`` and ``lp-trace-case``, and the power table.
   * - LP-7
     - The tree was to be sized to the clocks check's 150 ps limit.
     - Minor
     - The tree is built for about 130 ps at typical, without the smallest buffer.
     - Sign-off's ``clocks`` figure on ``nce_lp``.
   * - LP-8
     - A free-running ``apb_clk`` spare flop would meet the spare rule near the bridge.
     - Minor
     - The rule names a core-clock, core-reset flop, which the check reads from the map.
     - The map's domain and reset columns, and ``make lp-spares-check``.
   * - PPR-1
     - The plan priced the register file's 399 leaf sinks at the core average of 2.30 uW, where
       their own leaves give 1.78 uW, so measure (1) read 2.98 mW for about 2.78 mW.
     - Minor
     - The plan keeps its figure with this row beside it. The measured saving is what counts.
     - The before-and-after table on ``nce_lp`` by unit and role (run 43).
   * - PPR-2
     - Measure (2) counted trunk buffers as leaves, and checked the slew of smaller leaves at the
       median load. At the heaviest leaf load (117.5 fF) an ``sg13g2_buf_2`` gives 247 ps.
     - Minor
     - No buffer is resized by hand. The tree builder sizes each buffer for its own load against
       a slew aim at the slow corner.
     - Sign-off's ``clocks`` on ``nce_lp``: worst clock-pin slew 136 ps at typical.
   * - PPR-3
     - Release 1.5's worst clock-pin slew, 147 ps, is at a gated ``sg13g2_buf_1`` leaf.
     - Minor
     - The tree is built without ``sg13g2_buf_1``.
     - The tree options in the layout settings, and sign-off's ``clocks`` on ``nce_lp``.
   * - PPR-4
     - The power comparison printed a run 1% longer at the same energy as a saving of 0.14 mW.
     - Minor
     - The comparison fails when the two runs' ``workload_ns`` differ.
     - ``make lp-power-table-case`` (the longer run), and the port trace.
   * - PPR-5
     - Sign-off counts SRAM access energy as if the enables were independent (0.17 mW); counted
       as one access per enabled cycle it is about 1.9 mW, so the block's real power is about
       1.75 mW above sign-off's figure in both releases.
     - Minor
     - The goal is sign-off's figure, and the power document and integration notes say so and
       give the SRAM term as an estimate.
     - The power document's section on the SRAMs, and the integration notes.
   * - LPR-1
     - Spare flop resets run far. 190 of 324 spare flops sit more than 150 um from the nearest
       other load of their reset net, up to 1,531 um (``spare_0_flop0`` on a net driven from
       (1291, 508) um), because near the west edge every reset net that drives only resets
       already has 8 loads.
     - Minor
     - Not fixed. Sign-off's recovery slack on these pins is +2.45 ns, and the stub is routed,
       so an ECO that takes such a flop does not route it again. Listed as open.
     - The spare plan's report (``build/lp/spares/plan.rpt``), and the README's open items.
   * - LPR-2
     - 161 spare flops run free where the core rule needs 92, since a flop with no gate's
       registers within 150 um runs free. Nothing bounds that number.
     - Minor
     - Kept, because a gate's tree stretched across the core costs skew and enable timing; the
       measured cost is inside the power figure. The count is reported per clock, and no check
       bounds it (listed as open).
     - The spare map's ``free_running`` column and the power table's spare rows.
   * - LPR-3
     - 6 gated spare flops hang on gates whose nearest register is up to 234 um away, because
       the reach limit applied only when every gate was out of reach.
     - Minor
     - Each gate beyond 150 um is left out before the costs are compared.
     - The spare plan's report on ``nce_lp`` (largest distance to a gate's register).
   * - LPR-4
     - The insertion report counted every free-running spare flop as on the core clock.
     - Minor
     - It counts them per clock port.
     - ``build/lp/spares/insert.rpt``.

Release 1.7, the single-port queue derivative
=============================================

One reader with no part in the plan read it with the landed project and the kit's SRAM views
before any design work, and reported Q-1 to Q-7. Each row gives the fix that the work took and
the test or run that covers it. Once the queue patch, the wrappers, the floorplan and the spare
changes existed, one more reader who had no part in them read them once and reported the R7
rows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q-1
     - A prefetch that took the port from an intake write would need ``cmd_ready`` low in the
       cycle of the conflict, and the next descriptor would overwrite the skid register. With the
       write a cycle late, die 2's ``queue_empty`` stays high a cycle longer and a read X alone
       at its head issues single-plane where release 1.6 pairs it with Y.
     - Serious
     - The queue write always has the port, and a prefetch reads the macro only in a cycle with
       no write. With that rule alone the bench's reject run failed at every die count: a run of
       19 writes to die 0 filled the queue before either head slot, so the 17th descriptor was
       rejected where release 1.6 takes 18. The queue therefore keeps its last three writes in
       flops, and a prefetch whose entry one of them wrote goes ahead in a write cycle, exactly
       when release 1.6 read it.
     - The locked bench on the RTL at 8, 16 and 32 dies (``make q1p-bench-sizes``) and in
       sign-off, the per-die comparison (Q-2), and the wrapper's check of a read and a write in
       one cycle, which fails on a patch that lets the prefetch win (``make
       q1p-port-check-case``).
   * - Q-2
     - With 16 descriptors taken back to back, every cycle has a write and the prefetches wait,
       so a cycle-exact trace against release 1.6 cannot pass although nothing stalls the intake.
     - Serious
     - Against release 1.6's RTL the workload and multiplane runs are compared per die and per
       stream, in order and without cycles. The cycle-exact trace is kept between release 1.7's
       RTL and netlists. The power table also spreads the run's energy over release 1.6's run
       length.
     - ``make q1p-die-compare`` with its two cases (a pair split into two reads, a completion
       dropped), ``make q1p-trace-final`` and its case, ``make q1p-power-table`` and its case.
   * - Q-3
     - Release 1.6 runs 164 spare flops free where the core rule needs 92, 72 of them with no
       gate's registers within 150 um. A bound of 92 plus 10% would leave about 63 flops with no
       legal clock.
     - Serious
     - The bound is the core rule's count, plus the spare flops with no gate's registers of their
       own domain within 150 um, plus 10%. The spare check lists the second group with each
       flop's distance to the nearest gate's register.
     - ``make q1p-spares-check`` (136 free against a bound of 159) and its case with every spare
       flop on a port clock.
   * - Q-4
     - Release 1.6 left spare flops up to 1,531 um from the other pins of their reset net, since
       near the west edge every reset net had 8 loads and a ninth breaks ``set_max_fanout 8``.
     - Serious
     - Where no reset net of a flop's domain with room lies within reach, the spare stage adds one
       ``sg13g2_buf_1`` in the cluster, fed from the nearest reset net of that domain with room,
       and the cluster's spare flops of that domain join its output. Those buffers and every reset
       net that a spare joins are held, so that repair cannot split the net.
     - ``make q1p-spares-check`` (longest stub 143.5 um, at most 8 loads on every net that a
       spare joins) and its cases with a stub of 2,574 um and a net of 9 loads.
   * - Q-5
     - A 512-entry queue at 32 dies is not release 1.6's queue, takes all 12 erases of the bench's
       reject run at die 0, and does not fit two 256-word sky130 macros.
     - Minor
     - 256 entries at every die count, 256 / NUM_DIES a die.
     - ``make q1p-bench-sizes`` (36 of 36 runs at 8, 16 and 32 dies).
   * - Q-6
     - Release 1.1's north order cannot be kept on a shorter edge with ``core_clk`` and
       ``core_rst_n`` at the middle.
     - Minor
     - Each edge keeps release 1.1's order of interfaces, with ``core_clk`` and ``core_rst_n`` at
       the middle of the new north edge.
     - The floorplan check's pin sides and middle slot, and ``make q1p-lef-pins`` with its case.
   * - Q-7
     - The plan's outline arithmetic was slightly off (207 rows with 607,500 um2 of cells).
     - Minor
     - The floorplan stage prints its arithmetic, and the outline follows the synthesis. The
       last-writes flops brought the cells to 623,274 um2 and the core to 209 rows, a die of
       2,528,265 um2 under the ceiling of 2,530,000 um2.
     - The floorplan stage's log, ``make q1p-floorplan-check`` (the outline recomputed from the
       scan stage's DEF) and its case with one row fewer.
   * - R7-1
     - The spare check measured a flop's reset stub to the nearest other pin of its net, which can
       be the cluster's other spare flop. Both flops of cluster 0 moved onto a reset net whose own
       loads lie about 2,300 um away passed the check with a longest stub of 143.5 um.
     - Minor
     - The stub is measured to the nearest pin that is not a spare flop: the driver, a
       functional load or the cluster's reset buffer. The layout kept every stub under 150 um
       either way.
     - ``make q1p-spares-check-case`` (the ``pair`` copy).
   * - R7-2
     - The free-running bound adds the core rule's count and the flops with no gate near, and a
       flop can stand in both groups (17 on the layout read), so the sum is larger than the
       distinct count.
     - Minor
     - The bound stays the sum that the plan gives, and the check reports how many flops stand in
       both groups (12 on the final layout).
     - ``make q1p-spares-check`` (``Spare flops in both groups``).
   * - R7-3
     - "A prefetch waits at most one run of accepted writes, 256 cycles" holds only for the first
       die in line. With writes to dies 0 to 2 served from the last-writes flops every cycle, die
       5 waited 19,946 cycles in a unit bench, as it does in release 1.6 on the fixed priority.
     - Minor
     - The specification and the queue's comment say that the bound holds for the first die in
       line and that a later die also waits on the priority, as in release 1.6.
     - The specification, section "The single-port queue derivative".
   * - R7-4
     - A read from the last writes was taken whenever a write met a hit on die 0's pointer, even
       with no candidate, and clocked the forward registers for nothing.
     - Minor
     - Not taken. With the candidate added, the layout came out different and sign-off's
       extraction of its DEF split one spare tie net (``spare_89_zero0``) into two parts, which
       the flow's own extraction of the database did not show (run 47). ``make q1p-def-check``
       now reads the DEF back and names such a net. The wasted loads
       change no output, since the context takes ``prefetch_desc`` only with
       ``prefetch_valid``, and cost nothing that the power report shows.
     - Sign-off's bench and equivalence on the patched RTL, ``make q1p-bench-sizes``.
