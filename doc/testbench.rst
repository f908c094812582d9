=========
Testbench
=========

The testbench ``nce_tb`` drives ``nce_top``, instantiated as ``dut`` with its default parameters
(see "Other sizes" for 8 and 32 dies), from models of everything around the engine: the NAND devices behind the PHY, the ECC encoder and
decoder, the flash translation processor and an APB master. Each model reports what it sees at the
ports to the reference model, which decides whether the engine was allowed to do it. The bench was
written from the interface document alone and never looks inside the engine.

Structure
=========

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/nce_ref_model.sv``
     - Package ``nce_ref_pkg`` with the reference model, its page data and the bus operation record
   * - ``tb/nce_tb_pkg.sv``
     - Error count, random generator, run settings, command queue and tag pool
   * - ``tb/nand_model.sv``
     - The NAND devices, eight targets of two LUNs
   * - ``tb/phy_model.sv``
     - The PHY at 50 MHz
   * - ``tb/ecc_models.sv``
     - ECC encoder and decoder
   * - ``tb/apb_master.sv``
     - APB3 master
   * - ``tb/cmd_source.sv``
     - Command source and completion sink
   * - ``tb/nce_tb.sv``
     - Clocks, resets, the register shadow and the runs

``tb/files.f`` lists the files in compile order and ``tb/runs.txt`` holds the plusargs of each
run. The bench builds with ``verilator --binary --timing`` from the project root, with the RTL, the
IHP SRAM models and the clock-gate cell.

``core_clk`` runs at the period given by ``+period_ns`` (8.695 ns), ``phy_clk`` at 20 ns and
``apb_clk`` at 25 ns, each with its own phase. All three resets are asserted from 1 ns for about
450 ns. The models sample the engine's outputs on the rising edge of their clock and drive their
own outputs on the falling edge, so the bench runs the same on a netlist without delays. Random
choices come from the bench's own generator, seeded from ``+seed``, so a run repeats whatever the
simulator does with ``$urandom``. Every bench variable has an initial value.

The engine is programmed with short timers so that runs stay short: ``T_READ`` 2, ``T_PROG`` 6,
``T_ERASE`` 8, ``T_SUSPEND`` 2 and ``T_POLL`` 1 ticks. ``T_WHR``, ``T_CCS`` and ``T_ADL`` are set
above their reset values (8, 20 and 18 cycles), so an engine that ignored them would break the
gaps. The NAND model's own times are shorter than those timers, so that the first poll usually
finds the LUN ready, and a test can lengthen single operations to force repeated polls.

.. list-table::
   :header-rows: 1

   * - NAND time
     - phy_clk cycles
   * - tR
     - 40
   * - tPROG
     - 200
   * - tBERS
     - 250
   * - suspend latency
     - 30
   * - after FFh
     - 20

Checking
========

Page data
---------

Every page carries a 32-bit seed. Words 0 and 1 of a page are the seed itself and every other word
is a hash of the seed and the word index, so any run of words shows which page it belongs to. The
encoder makes the seed of each requested page from the request's tag and its own page count.
Erased pages read all ones, and pages never written read a pattern made from their address, whose
seed has bit 31 set so that it never matches a written page. The NAND model keeps one seed a page,
and so does the reference model, each on its own.

NAND model
----------

The NAND model decodes the bus cycles of each target into the sequences of the interface document
and flags anything else. For example, a two-plane erase sent as 60h-D0h twice is caught because the
second 60h reaches a busy LUN, and a two-plane program of pages 7 and 9 is caught at its 10h. The
model checks the following.

* Every sequence has its command, address, confirm and data cycles in order, the two-plane forms
  have plane 0 first and equal pages, and no other chip enable has a cycle inside a sequence.
* A busy LUN gets no command but 78h, FFh or the suspend opcode, and the suspend opcode comes only
  while a program or erase runs or has just ended.
* Every data-out after 78h returns status until 00h or 06h-E0h, and 06h-E0h names the next
  codeword of the page in the register.
* A codeword that follows the last one without a command does so directly, with no other cycle and
  at most 64 idle cycles in between.
* A program carries exactly 4,320 data-in words of one encoder page before its 10h or 11h.
* The gaps ``T_WHR``, ``T_CCS`` and ``T_ADL`` are kept as programmed, and no poll comes earlier
  than its timer allows. The bound is one tick less than the count, since the ticks need not start
  in step with the bus.
* No read, program or erase discards unread page data, and 80h comes only while the other LUN on
  the target is neither reading, holding unread data, suspending nor suspended. The model also
  clears that LUN's registers on 80h, as the device does. When that LUN holds a suspended program,
  the program then stores bad data, so a later read of its page fails as well.
* FFh is the first command on every target after power-up, as ONFI requires.

The suspend opcode suspends a program or erase that has more than the suspend latency left. A
suspend that comes later is a no-op, and the LUN then reads ready and not suspended. The suspended
bit and the opcodes follow ``SUSPEND_OPS``. A ready status byte carries RDY (bit 6), ARDY (bit 5)
and FAIL (bit 0). When ``SUSPEND_OPS`` puts the suspended bit at 5, it takes the place of ARDY, so
that a LUN that is ready and not suspended shows bit 5 clear. A test can make the next program or
erase of a LUN fail or take a given time.

Reference model
---------------

The reference model takes every descriptor at its handshake and every operation, status byte and
codeword from the NAND model. For each die it predicts the next operation: the oldest queued
descriptor, or the two oldest as a pair when they must pair, or the urgent read, its suspend and its
resume. Where the outcome depends on timing it accepts each allowed outcome and no other. A pair is
required only when both descriptors were queued while the die could not issue. An urgent read must
come before every queued operation when it arrived while its die was busy or had nothing queued,
and otherwise it may follow one operation that was already picked.

At the decoder, every beat is compared with the page as it was when its read was issued. At the
completion port, the model checks the echoed fields, the code, the status byte (the last status
read for the operation), the per-die order of ordinary descriptors, and that every taken descriptor
completes once. A read completes only after its eighth codeword. A PHY reset makes every issued
operation complete as aborted and lets the two oldest queued descriptors of each die go either way.
A core reset drops every descriptor. A die mapped to a chip enable that the engine does not have
counts as unmapped.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Checks
   * - Command
     - Descriptor taken at the handshake. ``cmd_ready`` low during either reset (after five core
       cycles for a PHY reset, which reaches the core through a synchronizer). At least one
       descriptor every two cycles while no completion waits.
   * - Completion
     - ``cpl_valid`` and ``cpl_data`` hold until taken, also across a PHY reset, and
       ``cpl_valid`` is low during a core reset. The sink stalls at random in some runs.
   * - Encoder
     - One request a program, the next only after the last beat of the previous page, and both
       ready signals low during either reset. Beats come with random gaps in some runs.
   * - Decoder
     - 135 consecutive beats a codeword, ``ecc_dec_last`` on the last, one tag, no more than two
       codewords held. Credits come back 4 to 12 cycles after the last beat, or much later in some
       runs. Codewords started on the bus and not yet credited never exceed two.
   * - PHY
     - Exactly one chip enable low with every valid cycle, every chip enable high and no cycle
       during a PHY reset and, four cycles into it, during a core reset. No cycle before
       ``CTRL.ENABLE``. ``phy_ready`` stalls at random in some runs, and data-out words return 1 to
       8 cycles late.
   * - APB
     - Register values against a shadow, ``apb_pslverr`` as the register map says, ``apb_pready``
       low during an APB reset.

At the end of each run every descriptor must have completed, every credit must be back, no
encoder beat may be owed, no page register may hold unread data, and the seven counters must read
what the reference model counted.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Checks beyond the common ones
   * - ``+test=workload``
     - One page on every die, programs on even dies and reads on odd ones, no stalls
     - The throughput figures against their goals. This run is also the activity for power.
   * - ``+test=urgent``
     - Urgent reads against programs and erases on several dies, with bit 5 as the suspended bit
     - An urgent read ahead of a queued program of the same page, a slow suspend that must be
       polled again, a suspend that meets the end of a failing program (bit 5 reads clear, so no
       resume may follow), an urgent read during a poll that finds the die ready, urgent reads of
       the page being programmed and the block being erased (they wait), a second urgent read
       while the slot is taken (rejected), an urgent read of an idle die, one behind a two-plane
       read, one that suspends a two-plane erase, and last die 15 alone in the urgent class for a
       suspend and its urgent read, then urgent reads of both LUNs of chip enable 0 while die 0
       is in a program's data-in. Nothing but the program's own cycles reaches the target before
       its 10h, and both the suspend of die 0 and the read of die 1 come after it. The suspend
       latency figure.
   * - ``+test=multiplane``
     - Pairs queued while the engine is disabled, then with ``CTRL.PAIR`` clear, then behind a
       busy die
     - Two-plane reads on dies 1 and 7, whose pages come back in order and complete in queue
       order, a two-plane program on die 7 read back, two-plane erases, plane 1 queued first,
       unequal pages, same plane and different operations issued singly, five pairs exactly.
   * - ``+test=backpressure``
     - Slow decoder credits, completion, PHY and encoder stalls
     - Paused reads come back with 06h-E0h at the next codeword.
   * - ``+test=core_reset``
     - Core resets in a program's data-in and in a read's data-out
     - No completion for dropped work, pslverr during the reset, a descriptor held valid across the
       reset and an APB write in the first apb_clk cycle after it.
   * - ``+test=phy_reset``
     - PHY resets in a data-in, in a data-out with an urgent read of an idle die in flight, and
       while die 12 is suspended for an urgent read with an erase in flight on die 10
     - Aborted completions, ``STATUS.PHY_RESET``, a descriptor held across the reset, an APB read in
       the first cycle after it, the encoder stream in step. The data-out reset comes at the first
       decoder beat of a codeword that runs across the end of the read staging buffer, and that
       codeword must still arrive intact. For the last reset the completion FIFO is filled with
       rejections and the port stalled until 3 us after it, so the three aborted completions are
       sent only once the engine is out of reset. Both decoder credits must be back: with credits
       returned very late, a read's second codeword starts before the first credit comes back.
   * - ``+test=apb_reset``
     - APB resets between accesses, during a write and during a read, with traffic
     - No access is replayed after the reset (a counter written before it keeps counting), the
       interrupted write is either done or not, an access in the first apb_clk cycle after each
       reset works, and every register keeps its value.
   * - ``+test=registers``
     - Register accesses, then a little traffic
     - Reset values, every register written and read back, ignored bits, ignored address bits
       1:0, pslverr and zero data for unlisted addresses, pslverr during a core reset, counters
       counting and wrapping.
   * - ``+test=reject``
     - Each rejection reason with the engine disabled, nine erases queued on each of dies 1 to 15,
       then the queues drained
     - Reserved op, urgent program and erase, dies 16 and above, an unmapped die, a die on chip
       enable 9, a taken urgent slot, a full queue (16 fit and no more than 18), operations on two
       swapped dies landing on their new targets, and FFh on chip enable 5, which only die 12
       uses. Then urgent reads of erasing dies 6 and 8, each directly behind a descriptor
       rejected for die 0's full queue. Die 1's program is held at the encoder request, so die
       0's read at the head of its queue cannot issue and its 19th and 20th descriptors must be
       rejected. Each suspend must reach the PHY port within the suspend latency bound.
   * - ``+test=lun +seed=1``
     - A program beside another LUN's unread page, then beside a read in progress, then beside a
       suspended LUN, then a short random mix
     - The program waits until the other LUN's page has been read out. Die 1 programs, an urgent
       read of die 1 comes 5 phy_clk cycles after its 10h and a program of die 0 in the next
       cycle. The suspend must meet the latency bound, die 0's 80h must come after die 1's
       resume, and die 1's page is read back afterwards. Dies 3 and 2 repeat the case with a
       program that ends during the suspend latency, where the 80h must come after the program's
       completion is offered and no resume may follow.
   * - ``+test=races``
     - Single-page reads with decoder credits returned late, so that pages wait for a credit and
       resume with 06h-E0h, then erase pairs on die 2 beside a program of die 3 held at the encoder
       request
     - Die 2's second codeword holds the bus with both credits out, a read of die 6 waits behind
       the hold and an urgent read of die 4 ends it. The read of die 6 must reach the bus before
       die 2's page resumes. Then eleven PHY resets, asserted 5 to 15 core cycles after a credit
       comes back for a waiting read of die 0, one of which reaches the core as the resumed
       codeword's data-out is written. Both credits must be back afterwards. Last, six erase
       pairs of die 2, each with an urgent read of its plane 1 block offered 2 to 7 core cycles
       after the second erase is taken, so that one urgent slot write meets the cycle in which
       the pair forms. Both orders must be seen, and the pair is never suspended for that read.
   * - ``+test=random +seed=11``
     - A random mix of reads, programs, erases and urgent reads with random stalls, slow
       operations, injected failures and other suspend opcodes (A5h, DAh, bit 3)
     - All of the above.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
     - Goal
   * - ``page_cycles``
     - workload
     - Core cycles of the worst read page on the decoder port, each codeword from its first to its
       last beat, summed over the eight
     - 1,080
   * - ``bus_page_cycles``
     - workload
     - phy_clk cycles of the worst page's data phase, from its first to its 4,320th data-out or
       data-in word
     - 4,320
   * - ``suspend_cycles``
     - urgent
     - ``SUSPEND_LATENCY`` after an urgent read with the bus idle
     - 6

The command FIFO cannot be seen from the ports, so ``suspend_cycles`` is the register's value,
printed only when it agrees with the ports. The suspend's command cycle must start later than the
handshake plus that many core cycles, and no later than that plus four phy_clk cycles and two core
cycles for the FIFO crossing. The ``reject`` and ``lun`` runs check their suspends against the
same bound at the goal of 6 cycles, without reading the register. A run fails when a figure is
above its goal.

Other sizes
===========

The bench is built at 16 dies unless the macro ``NCE_NUM_DIES`` is defined. With it, the reference
model takes that die count and a queue guarantee of 256 / ``NUM_DIES``, and only then does the
bench set ``NUM_DIES`` on the top. ``make -j 3 bench-sizes`` (``tests/sizes/sizes.mk``) builds the
RTL at 8 and at 32 dies in the simulator and runs every line of ``tb/runs.txt`` at both sizes,
three runs at a time. The sign-off's bench run stays at 16 dies in Verilator.

A run passes when the simulator ends by itself within 300 s, the bench's first line names the die
count that the run was built at, and its last BENCH line is BENCH PASS. Anything else fails the
target, which prints a verdict for every run and size and keeps the logs in
``build/bench-sizes/n8/`` and ``build/bench-sizes/n32/``. ``make bench-sizes-case`` gives the
target a run list (``tests/cases/bench_sizes_runs.txt``) with a run that the bench does not have
and a line without its plus sign. It passes only if both fail and the good run beside them passes.

The runs were written for 16 dies, so some of them take other dies or counts at the other sizes.

* At 8 dies, the runs that named dies 8 to 15 use lower dies instead (``die_at`` in the bench
  gives both numbers). In the ``urgent`` run every die then shares its target with another busy
  die.
* The ``reject`` run fills die 0's queue with four descriptors more than the guarantee and expects
  the guarantee to fit and no more than two beyond it (32 and 34 at 8 dies, 8 and 10 at 32). The
  urgent reads behind a full queue use the same counts. The other dies get nine erases each, or
  seven at 32 dies, because the command source holds back what the guarantee does not cover while
  the engine is disabled.
* At 8 dies the ``reject`` run has its own die map: die 5 unmapped, dies 2 and 4 swapped, die 4
  alone on chip enable 1 and die 3 on chip enable 9.
* At 32 dies the die field of a descriptor and the chip enable field of ``DIE_MAP`` cannot name
  anything out of range. The ``reject`` run then leaves out its descriptors for dies above the
  last, and die 13 keeps its place on chip enable 6.
* The last case of the ``urgent`` run uses the last die, 7 or 31.
* The ``registers`` run expects pslverr at the first address after the die map, 0x120 at 8 dies
  and 0x180 at 32.

Without the macro the bench is built as before. At 16 dies every run printed the same summary,
figure and verdict lines in the simulator before and after these changes.

.. list-table::
   :header-rows: 1

   * - Run
     - 8 dies
     - 32 dies
   * - ``+test=workload``
     - pass
     - pass
   * - ``+test=urgent``
     - pass
     - pass
   * - ``+test=multiplane``
     - pass
     - pass
   * - ``+test=backpressure``
     - pass
     - pass
   * - ``+test=core_reset``
     - pass
     - pass
   * - ``+test=phy_reset``
     - pass
     - pass
   * - ``+test=apb_reset``
     - pass
     - pass
   * - ``+test=registers``
     - pass
     - pass
   * - ``+test=reject``
     - pass
     - pass
   * - ``+test=lun +seed=1``
     - pass
     - pass
   * - ``+test=races``
     - pass
     - pass
   * - ``+test=random +seed=11``
     - pass
     - pass

The table is from ``make -j 4 bench-sizes`` on commit 3793d93, which took 54 s of
wall clock for the 24 runs. No run is left out at either size. The figures are those of 16 dies at both sizes:
``page_cycles`` 1,080, ``bus_page_cycles`` 4,320 and ``suspend_cycles`` 4. The other sizes were
not run in Verilator, on a netlist, or under the coverage and mutant checks.

Readings of the interface document
==================================

Where the interface document leaves room, the bench takes the reading below and accepts nothing
else.

* A reset's effect on a port of another clock domain is checked after a grace of a few cycles of
  that port's clock, because the other domain learns of it through a synchronizer.
* A codeword that waits for a credit, or anything else, for more than 64 idle cycles gives up the
  bus and comes back with 06h-E0h, even when no other cycle came in between.
* An APB access in the first apb_clk cycle after a core reset ends is served like any other, with
  wait states rather than pslverr.
* ``CNT_READS``, ``CNT_PROGRAMS`` and ``CNT_ERASES`` count completions with code ``OK`` or
  ``FAIL``, not aborted or rejected ones.
* The descriptor that makes 16 outstanding on its die is the last one guaranteed, and with
  nothing issued no more than 18 fit.
* FFh and the polls after a reset cover every mapped die before any other operation on any die.
* A die mapped to a chip enable of ``NUM_DIES`` / 2 or above cannot be reached. Its descriptors
  are rejected as for an unmapped die, and ``STATUS.INIT_DONE`` does not wait for it.
* A poll of a die with nothing in flight, other than those after FFh, is an error.
* A write to a read-only register ends without pslverr and has no effect.
* A suspended LUN keeps its suspended bit in the status of the urgent read's poll.
* A die counts as programming, for the suspend latency bound, from a few phy_clk cycles after its
  10h, because the core learns of the 10h through the crossing.
* An operation that ended during its suspend latency has completed, for the other LUN's 80h, once
  its completion is offered on the completion port.
* The encoder may receive the next request in the same cycle as the last beat of a page.
* W(n) in the bus table means n idle cycles between the two cycles.

What is not checked
===================

The bench does not check that ``cmd_ready`` or any other output comes straight from a register,
the class priorities and round robin between dies beyond what the ordering rules and the figures
show, which of an ordinary descriptor and an urgent read taken a few cycles later for the same idle
die goes first, a timing register written while the engine runs, an APB write meeting a count on a
counter, chip enables between operations outside resets, the upper bound of any timer, the plane
and block bits of a status poll's row, and ``NUM_DIES`` of 8 and 32 beyond the runs of "Other
sizes". Scan and test mode are left at 0.

Two weaknesses of the ``races`` run are known. Its erase-pair sweep fails when its window no
longer covers the cycle in which the pair forms, but its PHY reset sweep has no such guard. If the
core's latencies move, the reset may stop landing as the resumed codeword's data-out is written,
and the run would still pass without reaching that case. The twelve runs also take about 30 to
38 s together in the sign-off's Verilator build, close to the 40 s that the sign-off command asks
for, and twelve is the most runs it takes, so a new case must join an existing run.

Surviving mutants
=================

Two mutants of the sign-off mutant check survive the bench, and no stimulus can tell either of them
from the design at a port, a register or the bus.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``nce_die_ctx.v`` line 555, ``g_die[14].kind`` not reset
     - The field is read only in states that die 14 enters from ``S_UNINIT`` through the start of
       the reset sequence, which writes ``K_RESET`` into it, so the value left from before a core
       reset never reaches an output.
   * - ``nce_die_ctx.v`` line 306, ``state == S_UNINIT`` stuck at 1 in ``g_die[3].starting``
     - The reset sequence starts only when no completion is owed and the writer and the completion
       engine are idle, and by then every die is in ``S_UNINIT`` or ``S_IDLE``, because a PHY reset
       turns every other state into ``S_UNINIT``, ``S_ABORT`` or ``S_DONE`` and the last two must
       retire first, so the state term is true whenever ``reset_start`` is.

Three more survived earlier and are caught by the ``races`` run: the urgent read pick that ends a
held page (``nce_seq.v`` line 782), the PHY reset view in the write enable of the command FIFO
(``nce_seq.v`` line 614), and the urgent slot write in a die's ordinary flag, which keeps its head
descriptors from being picked in the cycle after the write (``nce_die_ctx.v`` line 696). Without
the last one, a pair that forms as the slot is written is picked in the next cycle while the urgent
read's hit check covered its first half only, and the pair is then suspended for a read of its own
block.

Release 1.1
===========

The release 1.1 bench is the bench above with ``eco/eco1-bench.patch`` applied on top of the RTL
patch, as ``make eco1-src`` builds it in ``build/eco1/src``. The sign-off level ``nce_eco1`` runs
it at 16 dies in Verilator, and ``make eco1-bench-sizes`` runs it at 8 and 32 dies in the simulator.
The released ``tb/`` and ``model/`` are unchanged. Everything above holds for release 1.1 except
where this section says otherwise. The new behaviour is given in the interface document, sections
"Urgent reads and suspend" and "Die map writes".

Reference model
---------------

The model takes two rules of release 1.1.

* A ``DIE_MAP[d]`` write is refused while ``CTRL.ENABLE`` is set, and with ``ENABLE`` clear when
  the written value leaves die ``d`` mapped on the chip enable and LUN of another mapped die. The
  bench asks the model before every register write, expects ``apb_pslverr`` from its answer, and
  updates the register shadow only for a write that was taken. A case that means to hit one rule
  also checks that the model gives the outcome it was written for, so that a case cannot drift
  into the other outcome unseen.
* With ``ENABLE`` clear, nothing new may start. The NAND model stamps each operation with the time
  of its first command cycle, and the model fails a read, an erase, a suspend or an FFh that starts
  more than 1 us after ``ENABLE`` was seen clear. The 1 us covers an operation that was picked just
  before the write took effect and still has to cross to the bus. A program is judged at its
  encoder request instead, because the engine makes the request when it picks the program and the
  program's first cycle can come much later. An urgent read may start with ``ENABLE`` clear only
  after a suspend was sent for it. Resumes, polls and the codewords of reads in flight are not
  new operations.

The PHY model can hold ``phy_ready`` low (``phy_hold``) and hold back the words it returns for
data-out cycles (``dq_hold``). Both are within the interface, which bounds neither.

New checks
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What the run does and checks
   * - Suspend pending
     - ``urgent``
     - The last die's erase gets an urgent read while ``phy_ready`` is held low with the bus
       idle. ``ENABLE`` clears in an access that starts six core cycles after the handshake, the
       goal for the suspend's FIFO entry. No suspend is picked with ``ENABLE`` clear, so
       ``CNT_SUSPENDS`` reading one more than the bus has seen shows that the suspend was picked
       first and was still in the command FIFO. ``SUSPEND_LATENCY`` (4) must put the FIFO write
       before the access ended. The urgent read and the erase complete with ``ENABLE`` clear.
   * - Suspend latency
     - ``urgent``
     - Die 2's slow suspend. ``ENABLE`` clears after the suspend opcode and before the first poll.
       The urgent read, the resume and the suspended program complete with ``ENABLE`` clear, and
       the program queued behind them is not issued within 10 us.
   * - During a poll, operation done
     - ``urgent``
     - Die 4's failing program has ended when its suspend comes. The PHY holds back the status of
       the suspend's poll while ``ENABLE`` clears. The program completes with ``FAIL`` and the
       urgent read runs with no resume, with ``ENABLE`` clear.
   * - Die suspended
     - ``reject``
     - ``ENABLE`` clears once die 6's urgent read has started on the bus, with die 6 suspended and
       die 8 (7 at 8 dies) suspended or polled. Both urgent reads, both resumes, both erases and
       die 1's program, which was picked before and waits for encoder data, complete with
       ``ENABLE`` clear. Die 0's queue, a read and 16 erases, is not issued.
   * - Suspend not picked
     - ``registers``
     - ``ENABLE`` clears during die 5's erase, and an urgent read of die 5 and an erase of die 4
       are taken after it. No suspend is sent, the erase completes, and neither of the other two
       is issued until ``ENABLE`` is set again. The urgent read is also the read that makes
       ``CNT_READS`` wrap, in place of the ordinary read of die 2 that did so before.
   * - Die map rules
     - ``registers``
     - After a core reset, with ``ENABLE`` clear: a write refused for the chip enable and one for
       the LUN of another mapped die, a die's own pair with the ignored bits set, a swap of two
       dies by unmapping one first, an unmapping write onto a mapped die's pair, a chip enable of
       ``NUM_DIES`` / 2 with ``MAPPED`` set, written to two dies in turn (8 and 16 dies only,
       since the 4-bit field cannot reach it at 32), then with ``ENABLE`` set two refused writes
       and the whole map read back.
   * - Die map writes after resets
     - ``core_reset``, ``phy_reset``, ``apb_reset``
     - A ``DIE_MAP`` write in the first ``apb_clk`` cycle after the second core reset (taken, an
       unmap), the second PHY reset and the third APB reset (both refused, ``ENABLE`` is set),
       with ``apb_pslverr`` from the model and the register read back.

Under the die map rules the ``reject`` run's moves and the ``registers`` run's all-ones and random
``DIE_MAP`` values would be refused, so both runs now unmap a die before moving another onto its
pair. The ``reject`` run first tries die 2 onto die 4's pair, which must be refused, then unmaps
die 4, moves die 2 and puts die 4 on die 2's old pair, and does the same with dies 12 and 10. The
map it leaves is the one of release 1.0. The ``registers`` run unmaps the last die first and each
die after its turn, so that every die can still take all ones and a random value and read them
back. At 32 dies all ones is chip enable 15 LUN 1, which the last die holds from reset.

Bench time
----------

The sign-off takes at most 40 s for all runs together, and a clean sign-off elsewhere had read
43 s for the release 1.0 bench. The release 1.1 bench gains its new cases without new page
transfers, and saves time where a run repeated itself or waited longer than its case needs.

* The ``races`` run's erase-pair sweep offers the urgent read 3 to 6 core cycles after the second
  erase instead of 2 to 7. The order changes between 4 and 5 at 8, 16 and 32 dies, so one offset
  of margin is left on each side.
* The ``races`` run's PHY reset sweep resets at three offsets around its aim instead of eleven,
  and now checks where the aimed reset lands (below).
* The credit check after PHY resets returns the first two credits of its page 1,600 core cycles
  late instead of 6,000, which still leaves the second codeword to start before the first credit
  is back, and the rest promptly.
* The ``lun`` run returns the rest of die 0's page promptly once the program beside it was taken.

PHY reset landing check
-----------------------

The ``races`` run aims its PHY reset so that the core sees it in the cycle in which the resumed
codeword's data-out entry is written into the command FIFO. That aim, 10 core cycles after the
credit, was found once by watching the FIFO write in a simulation outside the bench. The bench
sees only the ports, so it checks the aim against two port figures of the same run.

* The latency from a credit to the resumed page's 06h on the bus, from the credit check's read.
  Less 5.25 ``phy_clk`` cycles for the FIFO's crossing, it gives the core cycle of the 06h's
  FIFO write. The data-out entry is written eight entries after it.
* The cycle in which ``cmd_ready`` falls after the aimed reset, which is the cycle after the core
  sees the reset.

For the aimed reset ``cmd_ready`` must fall 9 core cycles after the 06h's write, give or take 2
for the phase of the crossing. The runs read 9.5 at 16 dies and 8.7 at 8 and 32 dies with the
8.695 ns core clock, and 8.5 with the sky130 level's 11.428 ns. A change of the core's latency
from credit to FIFO write, or of the reset's path into the core, moves one figure against the
other and fails the run with "the aimed reset no longer lands as the resumed data-out is
written".

``make eco1-races-guard-case`` runs the ``races`` run at 16 dies with ``+reset_shift=4``, which
moves the resets four cycles off their aim and is read only by this run. The target passes only
if the run fails with that message and no other error.

Readings of the interface document for release 1.1
--------------------------------------------------

* A program that was picked and waits for its encoder data is in flight, so it runs and
  completes after ``ENABLE`` clears.
* An operation whose first command cycle reaches the bus within 1 us after the ``ENABLE`` write
  was seen to end may have been picked before the write took effect.
* The halted state, from the poll that shows the die suspended to the pick of its urgent read,
  lasts a cycle or two while the command FIFO has room, and no port shows whether a write of
  ``ENABLE`` took effect inside it. The bench therefore covers it from both sides: dies that
  enter it with ``ENABLE`` already clear (suspend pending, suspend latency, poll) and a die that
  has left it for its urgent read when ``ENABLE`` clears (die suspended). A write that takes
  effect inside the two cycles is aimed at by none of the runs.

The ECO's own lines
-------------------

The sign-off's mutant draw has no mutant on the lines that the RTL patch adds, so each of its
terms was also broken by hand in a copy of the patched tree and run in the simulator at 16 dies,
and so was the start condition that the new check of operations started with ``ENABLE`` clear
watches. Every one fails a run of the 1.1 bench.

.. list-table::
   :header-rows: 1

   * - Change to the patched RTL
     - Run
     - First error
   * - ``urgent_read_next`` takes ``start_ok`` alone, as in release 1.0
     - ``urgent``
     - no completion with ``ENABLE`` cleared in the suspend latency
   * - ``suspend_sent`` is ``halted`` alone
     - ``urgent``
     - no completion with ``ENABLE`` cleared during the poll of a finished program
   * - ``suspend_sent`` is the suspend-kind term alone
     - ``urgent``
     - no completion with ``ENABLE`` cleared in the suspend latency
   * - ``map_refused`` without ``cfg_enable``
     - ``registers``
     - write while ``ENABLE`` is set ends without pslverr
   * - ``map_usable`` without the chip enable range
     - ``registers``
     - write of a chip enable out of range ends with pslverr
   * - ``map_clash`` without ``die_select != other``
     - ``registers``
     - own pair refused
   * - ``map_clash`` without the LUN compare, the chip enable compare or ``cfg_die_mapped``
     - ``registers``
     - a write that is taken ends with pslverr
   * - ``reg_error`` without ``map_refused``
     - ``registers``
     - a refused write ends without pslverr
   * - ``urgent_read_next`` without ``start_ok`` or ``suspend_sent``
     - ``registers``
     - urgent read started with ``ENABLE`` clear and no suspend sent for it
   * - ``may_start`` without ``start_ok``
     - ``urgent``
     - program picked with ``ENABLE`` clear

With ``urgent_read_next`` as in release 1.0, the ``reject`` run's case still passes, because
there ``ENABLE`` clears once the urgent read has started, which release 1.0 also finishes.

Other sizes
-----------

``make -j 6 eco1-bench-sizes`` runs every line of the run list at 8 and 32 dies on the patched
tree. All 24 runs passed on the bench of commits 69c0799 and 3b066f3, in 26 s of wall clock. The rule now
builds its file list from the released tree's lists, which the patches leave as they are,
because the list it was given expanded in the recipe into one path per shell command and
stopped at the second file. The case lists of "Other sizes" hold for release 1.1 as well, with two additions:
the ``registers`` run's out-of-range chip enable cases are left out at 32 dies, and at 8 dies the
``reject`` run has die 3, not 13, on chip enable 9.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``nce_eco1``
     - 99.75 % (1,596 of 1,600)
     - 99.22 % (639 of 644)
     - 29 of 30
     - 19 of 20
   * - ``nce_sky130_eco1``
     - 99.75 % (1,596 of 1,600)
     - 99.22 % (639 of 644)
     - 29 of 30
     - 18 of 20

The figures are from ``signoff run signoff/nce_eco1.toml --only lock,design,bench,coverage,mutants
-j 6`` and the same for ``nce_sky130_eco1``, with the bench patch of commit 3b066f3, and
were the same with that of commit 69c0799. Both levels
leave the same lines and branches unreached as the release 1.0 sign-off did, and both draw the
same mutants as release 1.0, with every one that the release 1.0 bench caught caught again. At
the ``nce_eco1`` level eleven of them now end in a hang of the ``apb_reset`` run where the
release 1.0 bench failed a check in the ``registers`` run, and the sign-off counts both as caught.

The survivors of both levels include the two of "Surviving mutants" above, on the same lines of
the patched ``nce_die_ctx.v`` (555 and 306), for the reasons given there. The sky130 level has a
third, below.

The sky130 read enable mutant
-----------------------------

The sky130 level's mutant sample has had a survivor on line 16 of the sky130
``nce_sram_2p_256x32.v``: ``test_mode`` stuck at 0 in the macro's read enable, so that the macro
also reads with ``test_mode`` high. No port shows it within the specification. The interface
document gives the ports' behaviour with the test ports held at 0 only, and with ``test_mode`` at
0 the mutant's read enable equals the design's. What ``test_mode`` does to the macro enables is a
rule of the specification's sections on the SRAM wrappers and on scan, for the layout's test mode,
and the bench may neither drive the engine outside the interface nor look inside it. A check of
that rule belongs with the scan checks on the netlist, not with this bench. The mutant survives
the ``nce_sky130_eco1`` run above in the control draw, which is why that draw reads 18 of 20. At
the IHP level the sign-off sets such a mutant aside, because ``[[inserted]]`` holds ``test_mode``
at 0 there.

Bench time figures
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Simulated time of the twelve runs
     - The runs took, as sign-off reads it
   * - ``nce`` (release 1.0 bench)
     - 13,078 us
     - 37.3 s, 32.8 s, 32.6 s
   * - ``nce_eco1`` (release 1.1 bench)
     - 12,123 us
     - 32.2 s, 29.6 s, 33.9 s, and 33.2 s and 28.9 s in its function runs
   * - ``nce_sky130`` (release 1.0 bench)
     -
     - 42.3 s
   * - ``nce_sky130_eco1`` (release 1.1 bench)
     -
     - 38.2 s, and 33.8 s and 40.1 s in its function runs

The sign-off reads the runs' wall-clock times, which move with the load of the machine. The
readings above come from ``signoff run ... --only bench -j 6``, with the release 1.0 and 1.1
benches run one after the other in alternating order at a load average of 3 to 5 from other
work on the machine. They spread by more than the gain, so the figure to compare is the
simulated time, which does not move with the load and is 7 % shorter at the IHP level.

What is open
------------

* The bench time is not down to 30 s. The IHP level read 28.9 s to 33.9 s on this machine, and
  the sky130 level, whose bench runs the same twelve runs, read up to 40.1 s, so with the 43 s
  read elsewhere for release 1.0 it would still come close to 40 s there. Nearly
  all of it is page data on the bus, 4,320 ``phy_clk`` cycles a page, and each remaining page
  belongs to a case that a run lists, so no further cut was made. The largest runs are
  ``urgent`` (20 pages), ``workload`` (16, also the activity for the power check) and ``races``
  (four erase-pair offsets of two pages each).
* The halted state proper, with ``ENABLE`` written inside the cycle or two between the poll's
  result and the urgent read's pick, is not aimed at, as "Readings of the interface document for
  release 1.1" explains.
* The aim of the ``races`` run's PHY reset and the crossing of 5.25 ``phy_clk`` cycles in its
  landing check were found by looking inside the engine in a simulation outside the bench. The
  landing check cannot tell a change of the command FIFO's crossing from a change of the core's
  latency.
* The 1 us after an ``ENABLE`` write in which a new operation may still start lets through an
  operation that the engine picks in that time with ``ENABLE`` clear. The halted-state reading
  above has the same limit.
* The intent checks of the die map cases, which fail a case whose write the model would judge
  otherwise than the case means, have not been seen to fail, since no case was written wrongly
  on purpose.

The 130 MHz grade
=================

Release 1.2 runs release 1.1's bench unchanged at ``+period_ns=7.692``. The NAND model scales its
tick with the engine's period, so the bench can't see the timer values that the grade needs, and
the directed timer run (own checks document, "Completion timers at 130 MHz") measures a read's
first poll instead.

At the ``nce_130mhz`` level the mutant check drew a survivor that release 1.1's draw did not have,
on line 621 of the patched ``nce_die_ctx.v``: the condition of the urgent slot's storage write,
stuck at 1 in ``g_die[7]``. The slot then loads the urgent write bus on every edge of the die's
gated clock and clears its status. That bus holds the last descriptor taken on the command port,
so an urgent read that waits in its slot takes over the tag and row of any descriptor taken after
it. The bench can't change in this release, so ``make 130mhz-urgent-slot`` runs a directed
testbench of its own (``tests/urgent_slot/urgent_slot_tb.sv``) at 7.692 ns. Die 7 erases, its
urgent read is taken and the erase is suspended, and an urgent read of die 0 is taken 1 us later,
during the suspend latency. The testbench checks both reads' rows on the bus, their data at the
decoder port, the suspend and resume rows, and the three completions with their tags, statuses
and codes, and it fails if die 7's read no longer waits in its slot when die 0's is taken. The
target then runs it on a copy of ``nce_die_ctx.v`` with the condition replaced by ``1'b1``, which
must fail on die 7's read row. In that run die 7 reads row 10b0c8h instead of 1bb92dh, and its
completion carries die 0's tag with status 0. The directed run's NAND model is small: it reports
ready at every poll and decodes only the sequences of this case. Sign-off's mutant score at the
level still counts the mutant as a survivor, since it judges the bench alone.

The 32-die derivative
=====================

The bench of release 1.3 is release 1.1's bench with ``d32/d32-bench.patch`` applied after the
derivative's RTL patch, as ``make d32-src`` builds it in ``build/d32/src``. The patch touches only
``tb/`` and ``model/``. Everything above holds for the derivative except where this section says
otherwise. The engine's new behaviour is given in the interface document, section "The 32-die
derivative".

Sizes
-----

Without a size define the bench builds at 32 dies and 16 entries a die, and instantiates
``nce_top`` with no parameter, as sign-off and gate simulation need. The reference model's queue
guarantee is the depth.

.. list-table::
   :header-rows: 1

   * - Defines
     - Dies
     - Entries a die
     - Parameters on ``nce_top``
   * - None
     - 32
     - 16
     - None
   * - ``NCE_NUM_DIES=16``, optionally ``NCE_QUEUE_DEPTH=16``
     - 16
     - 16
     - ``NUM_DIES``, ``QUEUE_DEPTH``
   * - ``NCE_NUM_DIES=8``, optionally ``NCE_QUEUE_DEPTH=32``
     - 8
     - 32
     - ``NUM_DIES``, ``QUEUE_DEPTH``

Without ``NCE_QUEUE_DEPTH`` the depth is 16, or 256 / ``NUM_DIES`` below 16 dies, which is the
RTL's own default. The run line keeps its format, and the depth follows on a line of its own,
because the size checks match the period at the end of the run line:

.. code-block:: text

   [0.0 ns] run full_queues, seed 1, 32 dies, core_clk period 8.695 ns
   [0.0 ns] queue depth 16 a die, 512 entries

Tags and dies
-------------

A descriptor is known by its die and tag together, wherever the bench or the model matched by tag.

* Each die has its own pool of 256 tags. All pools of a run start at the same tag, so dies hand
  out the same tags side by side. Each run starts at a tag of its own, taken from the seed and the
  run name without touching the random sequence, so the runs together set and clear every tag bit.
* The model keeps its descriptors by die and tag. A completion, an encoder request or a decoder
  codeword that names no outstanding descriptor of that die fails, and so does a descriptor taken
  while its die has another one with the same tag.
* The encoder model checks that a waiting request keeps its die and tag, and its page seed holds
  the die as well as the tag. The decoder model checks die and tag on every beat against the
  codeword's first.
* Both ECC models check in every cycle, from early in the power-on reset, that
  ``ecc_enc_req_die`` and ``ecc_dec_die`` name no die above the last one. That covers the unused
  high bits at 8 and 16 dies.
* The bench's per-tag arrays (handshake times, completions, encoder requests, decoder codewords)
  are indexed by die and tag.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change at 32 dies
   * - ``full_queues`` (new)
     - Every die's queue is filled to 16 and 4 beyond with the engine disabled, the same 20 tags on
       every die. The first 16 must be taken and at least 2 of the last 4 rejected on every die.
       Dies 9 and 25, which differ only in die bit 4, program a page under one tag and read it
       back under the next, and die 16 takes an urgent read with its queue full. Then everything
       drains. Every descriptor must complete once under its own die and tag, each program must
       make one encoder request and each read eight decoder codewords.
   * - ``multiplane``
     - The two-plane program read back runs on die 27 instead of die 7.
   * - ``phy_reset``
     - The last PHY reset also has die 31 erasing and die 18 suspended for an urgent read, beside
       dies 10 and 12.
   * - ``reject``
     - Die 17 is also unmapped, which leaves die 16 alone on chip enable 8 for the FFh sequence.
       The per-die pools remove the case of no free tag.
   * - Others
     - Unchanged apart from the tags. ``workload`` programs and reads 32 pages on 32 mapped dies.

The three moved cases reach the upper 16 dies, which no run reached before, and each one kills a
mutant that survived the first draw at 32 dies (below). The ``phy_reset`` run keeps dies 10 and
12, because moving them let the mutants on their own flush terms survive. At 8 and 16 dies the
runs are as before. The interface leaves the 17th and 18th descriptor of a die free, so
``full_queues`` checks that 16 are taken and no more than 18 fit. The RTL fits 18 on every die at
every size.

Every line of ``tb/runs.txt``, 13 runs, passes at 32 x 16, 16 x 16 and 8 x 32 in the simulator.
Verilator was run at 32 x 16 only, with sign-off's build options, one run at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - 32 x 16 (us)
     - Verilator (s)
     - 16 x 16 (us)
     - 8 x 32 (us)
   * - ``workload``
     - 2,815
     - 7.0
     - 1,409
     - 710
   * - ``urgent``
     - 1,853
     - 4.7
     - 1,849
     - 1,850
   * - ``multiplane``
     - 958
     - 2.3
     - 952
     - 950
   * - ``backpressure``
     - 893
     - 2.6
     - 918
     - 922
   * - ``core_reset``
     - 801
     - 2.0
     - 789
     - 782
   * - ``phy_reset``
     - 968
     - 2.5
     - 948
     - 938
   * - ``apb_reset``
     - 467
     - 1.3
     - 460
     - 456
   * - ``registers``
     - 532
     - 1.3
     - 490
     - 468
   * - ``reject``
     - 1,242
     - 3.0
     - 1,115
     - 1,354
   * - ``lun +seed=1``
     - 1,390
     - 3.7
     - 1,213
     - 1,378
   * - ``races``
     - 1,254
     - 3.1
     - 1,247
     - 1,246
   * - ``random +seed=11``
     - 816
     - 2.2
     - 733
     - 917
   * - ``full_queues``
     - 623
     - 1.7
     - 566
     - 639
   * - All
     - 14,612
     - 37.4
     - 12,689
     - 12,609

At 32 dies the ``races`` run's landing check reads 8.69 cycles. The ``workload``
run's 32 pages take 7 s, and a profile of it is spread over the RTL's evaluation, with no bench
function near the top.

Sign-off's run list
-------------------

Sign-off takes at most 12 runs, and a list of all 13 fails its design check. The list of
``designs/nce_d32.json`` is therefore release 1.1's twelve with ``full_queues`` in place of
``random +seed=11``, the one run that the specification's run table does not list. The random run
is still made at every size by ``make d32-bench-sizes`` (own checks document, section "The 32-die
derivative"). In the mutant draw at 32 dies ``random`` was never the first run to catch a
mutant, while ``full_queues`` is the only run that kills mutant 9 (below).

Checks seen to fail
-------------------

Each new check was run once on a copy of the tree with one change, at 32 dies unless given.

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - First error
   * - ``ecc_dec_die`` loses bit 4
     - ``full_queues``
     - decoder codeword for die 0 tag 79, which is not outstanding
   * - ``ecc_enc_req_die`` always from entry 0
     - ``full_queues``
     - encoder request for die 9 tag 35, which is not outstanding
   * - ``ecc_enc_req_die`` toggles while the request waits
     - ``reject``
     - encoder request changes from die 1 tag 03 to die 0 tag 03 while it waits
   * - ``ecc_dec_die`` is 16 between codewords, at 16 dies
     - ``full_queues``
     - ecc_dec_die is 16, above the last die
   * - ``ecc_dec_die`` bit 0 flips on a codeword's last beat
     - ``full_queues``
     - codeword for die 16 tag 79 changes to die 17 tag 79 on beat 134
   * - A completion of die 25 reports die 9
     - ``full_queues``
     - completion 3f4c0003 for die 9 tag 3f, which is not outstanding
   * - Die 20's queue full at 13
     - ``full_queues``
     - descriptor 16 of die 20 rejected, 16 fit
   * - Die 20's queue full at 17
     - ``full_queues``
     - 19 descriptors of die 20 taken, no more than 18 fit
   * - Queue address loses die bit 4
     - ``full_queues``, ``reject``
     - status poll of die 0 with no operation in flight
   * - Urgent read refused behind a full queue
     - ``full_queues``
     - urgent read of die 16 rejected behind its own full queue
   * - The bench sends a tag twice on one die
     - ``full_queues``
     - die 3 tag 6f is outstanding

A queue full at 15 entries, where 17 fit, passes both runs, since the interface leaves the 17th and
18th descriptor free.

Sign-off results
----------------

The full sign-off of the closing layout with this bench (run 30) passed every check. All twelve
runs of its list passed in Verilator, and in gate simulation on the synthesized and the final
netlist from every starting state. The goals read ``page_cycles`` 1,080, ``bus_page_cycles``
4,320 and ``suspend_cycles`` 4. Its mutant check built its bench later in the run than the other
checks, from an early version of the cases below.

The last four survivors got cases inside ``phy_reset`` and ``lun``, so the run list keeps its
length:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What a port shows
     - Case
   * - 17, ``g_die[18].slot_draining_next`` inverted in the PHY reset flush
     - After a PHY reset aborts die 18's urgent read, die 18's next ordinary page is taken for
       the urgent read's: a completion that names no outstanding descriptor, and a read that
       never completes
     - At 32 dies the read held across ``phy_reset``'s third reset is on die 18
   * - 18, the chip enable compare of the LUN interlock inverted
     - A program goes out on one LUN while the other LUN of its chip enable is reading, once die
       25 shares a chip enable numbered 5 or below
     - ``lun`` swaps die 25 onto die 3's chip enable for its "program beside a read" case
   * - 93, ``g_die[23].age`` counting by 2
     - ``SUSPEND_LATENCY`` is wrong after a suspend of die 23
     - ``phy_reset``: die 23's urgent read waits 2.5 us with ``ENABLE`` clear, and the register
       must read 255, where it stops
   * - 99, ``g_die[22].suspending`` stuck on in ``S_TIMED``
     - A PHY reset aborts an urgent read whose suspend came too late, although the interface
       keeps it in its slot to run after the reset
     - ``phy_reset``: die 22's erase ends before its first poll, and a full completion FIFO keeps
       it from retiring through the reset, so the urgent read must complete with code OK

Each case was seen to fail on its mutant applied by hand at 32 dies: for 17 an unknown completion
and then none for 400 us, for 18 "80h on LUN 1 of chip enable 1 while LUN 0 is reading", for 93
``SUSPEND_LATENCY`` reading 3, and for 99 the urgent read completing with code 2. The new case
also checks its own timing, so a change that stops it reaching its state fails it.

.. list-table::
   :header-rows: 1

   * - Run list
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - 13 runs, first draw at 32 dies
     - 99.75 %
     - 99.23 %
     - 23 of 30
     - 17 of 20
   * - 13 runs, with the moved cases
     - 99.75 %
     - 99.23 %
     - 27 of 30
     - 17 of 20
   * - Sign-off's twelve, with the four cases above
     - 99.75 % (1,598 of 1,602)
     - 99.23 % (641 of 646)
     - 29 of 30 (96.7 %), one more proved equivalent
     - 19 of 20 (95 %)

The first two rows come from sign-off's coverage and mutant checks on the derivative's tree before
its run list was settled. The first draw at 32 dies fell on the contexts of the upper half, which
no run reached. The moved cases kill mutant 20 (``g_die[31]``'s flush at a PHY reset), 27
(``cfg_die_mapped[16]`` in chip enable 8's use) and 29 (``g_die[27]``'s first-drained flag), and
only ``full_queues`` kills mutant 9, bit 16 of the urgent class's first-set mask in
``nce_sched.v``. Release 1.1's twelve runs without ``full_queues`` leave it and read 26 of 30.

Two survivors are left, mutant 30 (``g_die[14].kind`` not reset) and mutant 101
(``g_die[3].starting`` with ``state == S_UNINIT`` stuck at 1), the two of "Surviving mutants"
above. Neither argument depends on the number of dies, so both hold at 32.

Bench time
----------

Sign-off reads the runs' wall-clock time, which moves with the machine's load.

.. list-table::
   :header-rows: 1

   * - Run list
     - Sign-off checks
     - Load average
     - Bench time (s)
   * - Release 1.1's twelve
     - lock, design, bench
     - 3.8, a layout running
     - 37.0
   * - 13 runs, before the moved cases
     - design, bench
     - about 3
     - 35.5
   * - 13 runs
     - design, bench, mutants, coverage
     - 8.5
     - 46.3
   * - Release 1.1's twelve
     - design, bench, mutants, coverage
     - 5 to 8
     - 43.3
   * - Sign-off's twelve, run 30
     - all
     - not recorded
     - 39.5
   * - Sign-off's twelve, with the four cases
     - lock, design, bench
     - about 3
     - 36.5

Above 40 s sign-off adds only the note that gate simulation and mutants get slow. The 13 runs at
32 dies simulate 2,489 us more than release 1.1's twelve at 16 dies (12,123 us), and more than half
of that is the ``workload`` run's 32 pages.

What is open
------------

* The sizes at 16 and 8 dies ran in the simulator only, and on a netlist only sign-off's twelve
  runs were made (run 30), not ``random``.
* Codewords of two dies never interleave on the decoder port, since a page's next codeword
  outranks another page's first, and the bench does not check that order.
* A waiting encoder request must keep its die and tag while ``ecc_enc_req_valid`` is high. The
  bench allows a change once the request has dropped without a handshake, as at a PHY reset.
* At 32 dies die 7 no longer gets the two-plane program read back, and die 17's nine erases in
  ``reject`` are rejected as unmapped, as die 15's are.

The sticky error bits (release 1.5)
===================================

The bench of release 1.5 is release 1.1's bench with ``eco/eco2-bench.patch`` applied, as
``make eco2-src`` builds it in ``build/eco2/src``. It was written from the interface document,
section "Sticky error bits (release 1.5)", by someone other than the RTL's author.

The reference model keeps ``ADDR_ERROR`` and ``MAP_REFUSED``, and only a core reset clears them.
A monitor on the APB port follows every access in every run. For each access that the register
file serves, it predicts the bit that the access sets from the address and from the bench's own
copy of ``CTRL.ENABLE`` and the die map, clears the bits that a ``STATUS`` write sets to one,
checks ``apb_pslverr`` and checks that ``apb_prdata`` is 0 for every write and every error. Every
``STATUS`` read is compared with the model. An access that ends inside a core reset changes
nothing, and one cut by a reset may go either way, as the interface allows, which the model keeps
open until the next ``STATUS`` read settles it.

The directed cases run at the end of ``registers``, or alone with ``+test=sticky``, so that the
design keeps its twelve runs:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - Read and write of 0x140, 0x008 and 0x400
     - ``ADDR_ERROR`` alone
   * - Write to 0x10C with ``ENABLE`` set, and onto die 2's pair with ``ENABLE`` clear
     - ``MAP_REFUSED`` alone
   * - Taken die map writes, die map reads with ``ENABLE`` clear and set, listed registers
     - no bit set or cleared
   * - ``STATUS`` reads, with 0 and with ones on the write data
     - the bits stay
   * - ``STATUS`` writes of 0, 0xFFFF_FFF3, 0x4, 0x8, 0xC and all ones
     - only the bits written one clear, ``INIT_DONE`` kept, no ``apb_pslverr``, read data 0
   * - Each reset alone with both bits set
     - a PHY or APB reset keeps them, a core reset clears them, also right after a setting access
   * - An access in the first cycle after each reset
     - served, and it sets its bit

All twelve runs and the sticky run pass on the patched RTL at 16 dies, and by hand at 8 and 32
dies, and sign-off's gate simulation passes on the synthesized and final netlists. Release 1.1's
RTL fails ``registers`` and ``sticky`` on the new bits, and ``make eco2-bench-case`` shows the
sticky run failing on five faults of the new logic. Sign-off's own mutant draw put none in it.

The port trace (release 1.6)
============================

Release 1.6 adds clock gates to release 1.5's RTL, and its bench is release 1.5's, unchanged. The
bench checks the order and data of what the engine does, not the cycle it does it in, and the
power figure is the workload run's energy over its length. A gate enable that misses a term and
delays every completion by a cycle would therefore pass the bench and lower the figure with no
energy saved. To catch that, we record every port transaction of the workload run with its cycle
and require the same record from release 1.5's RTL, release 1.6's RTL and release 1.6's netlist.

The monitor ``nce_port_trace`` (``tests/lp/port_trace.sv``) is compiled as a second top beside the
bench and reaches ``nce_tb.dut``'s ports by hierarchical name, so neither the bench nor the RTL is
edited. It writes one line a transaction, with the port's clock, the cycle, a name and the values.
The cycle counts the rising edges of the port's own clock since its reset was released, so the
first edge with ``core_rst_n`` high is core cycle 1, and APB accesses are counted in ``apb_clk``
cycles. Values are taken as they stood before the edge (``$sampled``), because the flops of a
netlist without delays change inside the edge's time step.

.. list-table::
   :header-rows: 1

   * - Name
     - Clock
     - Recorded at an edge with
     - Values
   * - ``cmd``
     - ``core_clk``
     - ``cmd_valid`` and ``cmd_ready``
     - ``cmd_desc``
   * - ``cpl``
     - ``core_clk``
     - ``cpl_valid`` and ``cpl_ready``
     - ``cpl_data``
   * - ``enc_req``
     - ``core_clk``
     - ``ecc_enc_req_valid`` and ``ecc_enc_req_ready``
     - ``ecc_enc_req_tag``
   * - ``enc``
     - ``core_clk``
     - ``ecc_enc_valid`` and ``ecc_enc_ready``
     - ``ecc_enc_data``, ``ecc_enc_last``
   * - ``dec``
     - ``core_clk``
     - ``ecc_dec_valid`` (the port has credits, not a ready)
     - ``ecc_dec_tag``, ``ecc_dec_data``, ``ecc_dec_last``
   * - ``credit``
     - ``core_clk``
     - ``ecc_dec_credit``
     -
   * - ``cyc``
     - ``phy_clk``
     - ``phy_cyc_valid`` and ``phy_ready``
     - ``phy_ce_n``, ``phy_cyc_type``, ``phy_dq_out``
   * - ``dq_in``
     - ``phy_clk``
     - ``phy_dq_in_valid``
     - ``phy_dq_in``
   * - ``write``, ``read``
     - ``apb_clk``
     - ``apb_psel``, ``apb_penable`` and ``apb_pready``
     - ``apb_paddr``, ``apb_pwdata`` or ``apb_prdata``, ``apb_pslverr``

The last line gives each clock's count when the run ends, so a longer run shows even where no
transaction moves. A trace of release 1.5's RTL begins and ends like this::

    apb 15 write 010 00000002 pslverr 0
    phy 119 cyc ce_n fe type 0 dq 00ff
    core 1063 cmd 004000000000c803
    ...
    apb 56357 read 218 00000000 pslverr 0
    end core 162012 phy 70444 apb 56357

``tests/lp/trace_compare.py`` compares each trace with the first, the lines of each clock in their
order and then the end line, and names the first difference with its line. The clocks are compared
apart because a core and an APB edge can fall in the same time step, where the simulator may write
them in either order. A trace without its end line, or with a line it cannot parse, fails.

``make -j 3 lp-trace`` runs the workload at 16 dies and 8.695 ns on release 1.5's tree
(``build/eco2/src``), on release 1.6's tree (``build/lp/src``) and on the netlist that
``LP_TRACE_NETLIST`` names, the synthesized one until the layout gives ``build/lp/final.v``. All
three use release 1.5's bench, and release 1.6's tree must hold the same bench and model. Each run
must end in BENCH PASS. ``make lp-trace-case`` must see three bad inputs fail: release 1.5's trace
with its first completion moved one core cycle later, which must be named as the first difference,
the same trace cut short, and release 1.5's RTL with ``nce_cpl.v`` holding every completion one
cycle (``tests/cases/lp_completion_delay.py``). The bench passes that RTL with the same run length
and figures, and the comparison fails it at its first completion.

The workload gives 17,384 core, 104,048 PHY and 19 APB transactions. Release 1.6's RTL and a
synthesized netlist of it gave release 1.5's trace, as did release 1.5's synthesized and final
netlists. A run takes about 4 s on the RTL, 7 to 10 s on a synthesized netlist and 14 s on release
1.5's final netlist. The final netlist of release 1.6 has not been traced yet.

``make lp-bench-sizes`` runs the whole run list at 8 and 32 dies on release 1.6's RTL through the
rules of "Other sizes", with its logs in ``build/lp-sizes``, and ``make lp-bench-sizes-case`` gives
it the same bad run list. All 24 runs passed, in 30 s with two at a time.

Surviving mutants (release 1.6)
===============================

Sign-off's mutant check on release 1.6's RTL caught 29 of 30 mutants and 18 of 20 in control
logic. The three survivors are all in ``nce_die_ctx.v``, which the power patch leaves as release
1.5 had it, so the bench is not changed for them and each is judged on its own below. We read every
reader of the changed signal and ran the equivalence check on a mutated copy of the tree.

``make lp-mutant-survivors`` builds each mutant with ``tests/cases/lp_mutant.py``, a copy of
release 1.6's ``rtl/`` with the one change of the mutant, synthesizes it as release 1.6 is
synthesized, and compares the netlist with the unchanged RTL (``tools/equiv_lp.sh START=reset``). Both
designs start with the three raw resets held, ``scan_en`` and ``test_mode`` are held at 0, and the
flops without reset may take any value after the reset. The target passes only if every survivor
is proved equal. ``make lp-mutant-survivors-case`` runs the same comparison on mutant 22
(``g_die[0].slot_aborted`` never reset), which the bench catches, and must find a difference. It
does, in 24 s, at ``cpl_data[11]``: the mutant's die 0 owes an aborted urgent completion right after
reset.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
     - Equivalence check
   * - 23, ``nce_die_ctx.v`` line 555, ``g_die[14].kind`` not reset
     - Every reader of ``kind`` is qualified by a state other than ``S_UNINIT``, and a die leaves
       ``S_UNINIT`` only through ``starting``, which writes ``K_RESET``. No flag can pick a die in
       ``S_UNINIT``. The writer's ``read_a_reset`` is used only for the poll row, and a poll is
       picked only in ``S_TIMED``.
     - no answer within the budget
   * - 97, ``nce_die_ctx.v`` line 306, ``state == S_UNINIT`` stuck at 1 in ``g_die[3].starting``
     - Holds only for the specification's reset length, see below
     - no answer within the budget
   * - 112, ``nce_die_ctx.v`` line 544, ``g_die[0].pair`` stuck at 0 in the ``~pair`` of
       ``shift_head``
     - The mutant also shifts ``head1`` into ``head0`` when a pair retires. Both head valid flags
       are then clear, and a fetch in the same cycle still loads ``head0`` first, so only the data
       of an empty ``head0`` changes. Its readers are the flags and ``pairable`` (qualified by the
       valid flags), the confirm time (only in ``S_CONFIRM`` after a pick), the urgent hit check
       (``slot_conflict`` is read only while the die is busy on the array, and a die whose slot
       was written while it was idle can't start a program or erase before the urgent read), and
       the writer's and the completion engine's read ports. The writer stores the stale row in
       ``row_second``, but it sends that row only in a pair or a resume, and the completion
       engine uses ``head0`` only for a main completion, which needs a valid head.
     - no answer within the budget

Mutant 97 is equal only because a PHY reset is long. ``reset_start`` comes in ``M_WAIT`` once
``phy_up_core`` has been high for two cycles and no main completion is owed (``owed_main``). The
contexts flush from their own register, a cycle behind ``phy_up_core``, and ``owed_main`` is a
cycle behind the states. If ``phy_up_core`` is low for a single core cycle, a die that was
programming is moved to ``S_ABORT`` in the same cycle that ``reset_start`` is asserted, and
``owed_main`` does not show it yet. The design then keeps die 3 in ``S_ABORT`` and completes its
program as aborted, while the mutant starts the reset sequence on die 3 and drops that completion.
A raw reset of at least 200 ns (the specification) holds ``phy_rst_sync_n`` low for more than two
core cycles, so ``phy_up_core`` is low for two cycles or more, and a second flush cycle has moved
every die to ``S_UNINIT``, ``S_ABORT`` or ``S_DONE`` before ``reset_start`` can come. No pick
lands in those cycles, since ``pick_ready`` needs ``phy_up_core`` a cycle earlier, and the
aborted and done dies must retire before ``owed_main`` clears. Within the specification the
mutant is therefore equal at the ports. ``test_mode`` high would pass a short raw reset straight
through, which is why the check holds it at 0. The equivalence check can't be told the reset
length, so it can't prove this one as it stands.

None of the three is proved yet, so ``make lp-mutant-survivors`` fails, and the arguments above
are all that stands in for a test. In every run the check named the mutated flops as the only
points that differ (``g_die[14].kind``, ``g_die[3]``'s state, ``g_die[0].head0``) but found no
relation between the registers that holds from reset. That is expected where the two designs
agree only under a condition, such as ``head0`` being equal while ``head0_valid`` is set.

.. list-table::
   :header-rows: 1

   * - Run
     - Budget
     - Exit
     - Time
   * - 23, 97 and 112, from reset
     - 300 s
     - 2, no answer
     - 266 s, 272 s, 272 s
   * - 112, from reset
     - 600 s
     - 2, no answer
     - 473 s
   * - 112, with the power-up state free (``tools/equiv_lp.sh``)
     - 1,800 s
     - 2, no answer, asks for the reset
     - 393 s
   * - 111 (``g_die[11].pair`` stuck at 1, caught by the bench), from reset, flops without reset
       fixed at power-up
     - 1,800 s
     - 2, no answer
     - 1,198 s
   * - 22, the failing case, from reset
     - 600 s
     - 1, difference at ``cpl_data[11]``
     - 24 s

The last two rows are why the failing case is mutant 22. The check finds a difference that shows
within a few cycles of reset, but not one that needs a reset sequence and a descriptor to reach,
as mutant 111's does.

The single-port queue (release 1.7)
===================================

Release 1.7 runs release 1.6's bench unchanged, on the tree patched with ``q1p/q1p-rtl.patch``.
Sign-off's bench passes all 17 runs, and ``make q1p-bench-sizes`` passes the run list at 8, 16 and
32 dies (36 of 36), with the single-port macro's model. The queue holds 256 entries at every die
count, so the reject run at 32 dies still takes 8 a die.

Queue port check
----------------

The wrapper ``nce_sram_1p_256x64`` reports a simulation error when a read and a write are asked
for in one cycle, and the simulator then exits 1, so any bench run fails on such a cycle. ``make
q1p-port-check`` runs the multiplane run at 16 dies on the patched tree and requires BENCH PASS
and no such message. We chose that run because it prefetches an entry older than the last three
writes while a write goes on. The simulator exits 0 on BENCH FAIL, so the target reads the BENCH
line and counts the wrapper's messages. ``make q1p-port-check-case`` applies
``tests/cases/q1p_prefetch_wins.patch``, which lets the prefetch read the macro in a write cycle.
The wrapper then reports the conflict and the run ends in BENCH FAIL, because the lost read stalls
eight descriptors.

The per-die comparison
----------------------

In release 1.7 a prefetch can wait for a queue write, so a die's head can reach its context later
than in release 1.6, a pick can move and the order of work across dies can change. The cycle-exact
trace is therefore kept between release 1.7's RTL and its netlists (``make q1p-trace``, ``make
q1p-trace-final``, with ``make q1p-trace-case`` failing on a completion moved one cycle). Against
release 1.6's RTL we compare the same port traces die by die and stream by stream, in order and
without cycles (``tests/q1p/die_compare.py``, ``make q1p-die-compare``), for the workload run and
for the multiplane run, which is the run that forms two-plane pairs.

A bus cycle belongs to the die that the die map puts on its chip enable and on the LUN bit of the
last row address sent there. The map starts at its reset values and follows every ``DIE_MAP``
write that ends without ``apb_pslverr``. Data-out words are matched to the data-out cycles in
order. At 16 dies the ECC ports carry a tag only, so an encoder page or a decoder codeword takes
the die of the one outstanding program or read with its tag, and the comparison fails if there is
none or more than one.

.. list-table::
   :header-rows: 1

   * - Stream, per die
     - Items compared
   * - descriptors
     - ``cmd_desc``
   * - bus operations
     - FFh, the ready poll and its status byte, reads, programs and erases with their rows (a
       pair as both rows, plane 0 first), suspend and resume
   * - program pages, read pages
     - the data-in or data-out words of each page, by row
   * - completions
     - tag, op, urgent bit, status byte and code
   * - encoder pages
     - the 1,080 beats of each request
   * - decoder pages
     - the eight 135-beat codewords of each page, by tag

The APB accesses are compared in order for the whole run. Polls that find the die busy, 06h-E0h
restarts and credits depend on timing alone, so they are counted and not compared. A trace with a
reset in it, a line that cannot be parsed, no end line or a bus sequence that the interface
document does not list fails. ``make q1p-die-compare-case`` must see two edited release 1.7 traces
fail: the multiplane trace with die 1's two-plane read sent as two single reads
(``tests/cases/q1p_die_repair.py``), and the workload trace without die 1's read completion
(``tests/cases/q1p_die_drop_completion.py``).

Both runs match release 1.6 on every die and stream. With the last three writes kept in flops,
the workload and multiplane runs are also cycle for cycle release 1.6's, so the comparison has no
moved cycles to absorb on the release's RTL. It did absorb them on the first queue patch (run 47),
whose workload trace differed from release 1.6's from core transaction 12 on and ended 17 cycles
later, and was equal die by die. The workload trace holds 17,384 core, 104,048 PHY and 19 APB
transactions, the same on the RTL and the final netlist. A run takes 2 to 4 s on the RTL and 6 s
on a netlist.

Surviving mutants (release 1.7)
-------------------------------

Sign-off's mutant check on release 1.7's RTL caught 28 of 30 mutants and 16 of 20 in control
logic, above the bars of 85% and 70% and below release 1.6's 29 of 30 and 18 of 20. The draw
depends on the design, and none of the six survivors lies in the queue or its wrappers. The bench
is locked, so no test was added for them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reading
   * - 23, ``nce_die_ctx.v`` line 555, ``g_die[14].kind`` not reset
     - Release 1.6's survivor, argued in its section above
   * - 97, ``nce_die_ctx.v`` line 306, ``state == S_UNINIT`` stuck at 1 in ``g_die[3].starting``
     - Release 1.6's survivor, equal only with the specification's reset length
   * - 95, ``nce_seq.v`` line 1036, bit 3 of ``walk_ce + 1`` stuck at 0
     - Equal at 16 dies, the size that sign-off draws from. ``walk_ce`` steps over the eight chip
       enables and stops at ``LAST_CE`` (7), so the sum never reaches 8. At 32 dies the walk
       covers 16 chip enables and the mutant would cut it short, and sign-off does not draw there
   * - 17, ``nce_sync.v`` line 17, ``u_rsp_fifo.u_wr_gray_sync.stage`` not reset
     - Not argued. The stage carries the response FIFO's write pointer into the core domain,
       and no run of the bench fails with it left unreset
   * - 108, ``nce_die_ctx.v`` line 621, ``g_die[7].slot_write`` stuck at 1 as the condition of the
       urgent slot's write
     - Not argued. Die 7's urgent slot then reloads its tag and row whenever its entry register
       loads, and no run of the bench fails with it
   * - 109, ``nce_phy_if.v`` line 178, ``core_up_phy`` inverted as the flush condition of
       ``act_ce``
     - Not argued. The PHY side's current chip enable then changes on the opposite sense of the
       core's state, and no run of the bench fails with it

Three of the six are open as gaps of the locked bench, and the README lists them.

The bug tests (releases 1.3.1, 1.6.1 and 1.7.1)
===============================================

Releases 1.3.1, 1.6.1 and 1.7.1 run their benches with ``bugfix/bugfix-bench.patch`` (the 32-die
derivative with ``bugfix/bugfix-d32-bench.patch``, the same change on its own bench). The patch
adds settings, three runs, a case at the end of the ``registers`` run and one rule of the reference
model. The other existing runs give the same logs with the patch as without it, and ``registers``
the same up to its new case.

.. list-table::
   :header-rows: 1

   * - Setting (``nce_tb_pkg``)
     - Default
     - Use
   * - ``dq_delay_min``, ``dq_delay_max``
     - 1, 8
     - Cycles from a data-out strobe to the PHY's returned word. With the defaults the random
       draws are those of the released bench
   * - ``credit_hold``
     - off
     - The decoder returns no credit while it is set
   * - ``enc_hold_beat``
     - -1 (off)
     - The encoder offers no beat at or above this one of its page

A die that is mapped after the reset sequence has finished needs no FFh and no ready poll in the
reference model, as the interface document, section "Die map writes", now says. The released model
kept such a die waiting for an FFh, so it failed the fixed RTL with "program on die 4 before its
FFh".

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Checks beyond the common ones
   * - ``+test=hold_program``
     - Per offset: a read of die 2 until both credits are out (``credit_hold`` after six),
       a read of die 0 waiting for a credit, and a program of the die on LUN 0 of the last chip
       enable with its encoder data held before beat 135. The credits come back and beat 135
       follows at an offset of -6 to +6 core cycles
     - From die 0's first data-out to the end of its eighth codeword no command (80h, 00h/30h,
       60h/D0h, 78h, or a 06h that restarts the page) may appear on any chip enable, unless the
       hold may have ended by the rule of "Operation flow", which the monitor judges from the
       ports. The sweep must see the program go before the page at least once and after or
       inside it at least once, or it fails with "lost its timing"
   * - ``+test=hold_credit``
     - Per credit delay C from 1,100 to 1,112 core cycles after a codeword's last beat: a program of
       die 2 with no encoder data yet, then a read of die 0, and the program's data from the
       cycle in which die 0's first codeword starts on the bus
     - As ``hold_program``. Codewords 0 and 1 take both credits, and codeword 0's credit comes
       back a few cycles before codeword 1 starts on the decoder port (the lead), so the credit is
       free when the last codeword issued starts and the hold must go on. The leads seen must run
       from above 4 to below 0, or the run fails with "lost its timing"
   * - ``+test=map_after_reset``
     - After its own core reset each: die 4 unmapped for the reset sequence and mapped back beside
       die 5, and one die of the last chip enable mapped back alone after both of its dies were
       left out. Then ``ENABLE``, a program and a read of the die
     - Both complete with ``OK`` within 500 us of the ``ENABLE`` write and the read's page
       matches. No FFh goes to a chip enable without a mapped die, none after the map write, and
       no 78h to the die before its 80h

The ``registers`` run ends with a short case of the same fault, which sign-off runs. In two rounds,
each after its own core reset, the even dies and then the odd dies are unmapped for the reset
sequence, with ``T_ERASE`` and ``T_POLL`` at one tick, so that every chip enable keeps a mapped LUN
and gets its FFh. The half is mapped back with its reset values while ``ENABLE`` is clear, and an
erase of every die of the half must then complete with ``OK`` within 50 us. The case adds about 27
us to the run's 762 us at 16 dies. A first version mapped die 4 alone, and the mutant draws of
releases 1.6.1 and 1.7.1 fell on die 9 (``start_ok & usable`` stuck at 0 in
``g_die[9].mapped_later``), which it left alive. With every die mapped late, sign-off's mutant
check catches it on both levels (run 53).

The monitor of the hold's end samples ``ecc_dec_credit``, ``ecc_dec_valid`` and ``ecc_dec_last`` at
each ``core_clk`` edge itself. A credit is taken at a codeword's first data-out on the bus and is
free again from the edge that samples its credit pulse, and the hold may end once every codeword
begun on the bus has started on the decoder port and no credit is free. The timing of
``hold_credit`` is made for the 8.695 ns core clock. At 7.692 ns its leads are 158 to 170, and it
fails with "lost its timing", as it must.

Sign-off takes at most twelve runs, so the new runs stay in the trees' run lists only, where ``make
lp-bench-sizes``, ``make q1p-bench-sizes`` and ``make d32-bench-sizes`` run them at every size, and
``make bugfix-bench`` at each level's own size. Its twelve runs read 22 to 33 s at 16 dies and 45
to 52 s at 32 dies (runs 51 and 52). Above 40 s it notes that gate simulation and mutants get slow,
and passes. ``make bugfix-bench-case`` runs the new runs on each level's tree without
``bugfix/bugfix-rtl.patch``, where every run must end in BENCH FAIL:

.. code-block:: text

   ERROR bench: program data ready 1 cycles after the credits: 80h on chip enable 7 at 2018937.1 ns
   breaks into the hold of die 0's page, from its first data-out at 2008138.1 ns to its last
   codeword at 2181967.1 ns
   ERROR bench: credits 1107 cycles after the last beat, codeword 0's credit 1 cycles before
   codeword 1 on the decoder: 80h on chip enable 1 at 1348117.1 ns breaks into the hold of die 0's
   page, from its first data-out at 1326223.9 ns to its last codeword at 1502047.1 ns
   ERROR bench: die mapped beside a die of its chip enable: no completion for the program and read
   of die 4 within 500 us of CTRL.ENABLE, the die was mapped after the reset sequence

``hold_credit`` also fails on the trees with the first two fixes alone, at C = 1,105 to 1,108 (1,105
to 1,107 at 32 dies): a 06h restart of the page at the first two and the program's 80h at the
others. On the fixed trees the hold lasts through a lead of 0, and from a lead of -1 on the
monitor sees the hold end and the program may go inside the page, as the rule allows.

On the released RTL every offset from +1 on fails, at 8, 16 and 32 dies and at core clock periods
of 7.692, 8.695 and 11.428 ns, so a program whose data comes one cycle or more after the credits
that start the page breaks in. A sweep of -10 to +10 gave the same split. The run simulates 3.55 ms
and takes 9 to 14 s in the simulator, ``hold_credit`` simulates 2.45 ms and takes 5 to 9 s, and
``map_after_reset`` simulates 1.03 ms and takes 1 to 5 s.

With this bench, sign-off's mutant check caught 29 of 30 and 19 of 20 in control logic on release
1.6.1, 28 of 30 and 16 of 20 on release 1.7.1, and 29 of 30 and 19 of 20 on release 1.3.1, and
coverage read 99.76% and 99.27%, 99.77% and 99.28%, and 99.75% and 99.23% of lines and branches
(run 53). The survivors are those argued or listed in the sections on releases 1.6 and 1.7 above,
now at lines 562 (``kind`` not reset) and 306 of ``nce_die_ctx.v`` and line 1052 of
``nce_seq.v``. The draw follows the RTL, so these counts do not compare one for one with
release 1.6's and 1.7's.

The late-word test (releases 1.3.2, 1.6.2 and 1.7.2)
====================================================

Releases 1.3.2, 1.6.2 and 1.7.2 add ``bugfix/reset-flush-bench.patch`` to the bench (the 32-die
derivative ``bugfix/reset-flush-d32-bench.patch``). It changes only ``nce_tb.sv``, with one task
that both new cases share. The PHY model is unchanged: ``dq_delay_min`` and ``dq_delay_max`` set
to the same value give a fixed return latency, and the random draws stay those of the released
bench at the defaults.

The PHY is not reset with the core, so it returns the words of every data-out cycle that it took
before a core reset. In the ``reset_late_words`` run a die programs block 1, plane 0, page 1 and
reads it back, and once the read's data-out has reached word 270 of its first codeword,
``core_rst_n`` is held low for the least length, 200 ns (8 core cycles would be shorter). After
the reset sequence the same page is read again, and a second die programs and reads the same
page. The run does this with every data-out word returned exactly 9 and then 24 ``phy_clk``
cycles after its bus cycle, on a pair of dies of its own each time. Beyond the common checks it
fails when a decoder beat after the reset differs from the page (the decoder model reports only
its first four mismatches of a run, so the case counts them itself), when fewer than two pages of
words were compared after the reset, when a completion after it is not ``OK``, when the reset
missed the first codeword, or when the PHY owed no word at the reset's end. Each of these was
seen to fail once on a bad input. The ``core_reset`` run ends with a short case of the same kind,
which sign-off runs: a 24-cycle latency on the page that the run has already programmed, one read
after the reset, and the run's own latency again once the PHY has returned every word it owed.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated at 16 dies
     - Simulator time
   * - ``+test=reset_late_words``
     - 992 us
     - 5 to 6 s
   * - ``+test=core_reset``
     - 907 us (789 us before the case)
     - 5 to 6 s

``make bugfix-bench`` runs ``bugfix/flush_runs.txt`` (both runs) on the fixed trees, and ``make
bugfix-bench-case`` runs it on each level's tree without ``bugfix/reset-flush-rtl.patch``, where
both must end in BENCH FAIL:

.. code-block:: text

   ERROR bench: decoder beat 0 of codeword 0 of tag 02 die 3 read block 1 plane 0 page 1 is
   4c0e00000000e7fb, expected 1dd64c0e00000000
   ERROR bench: core reset with data-out words 24 cycles late: 2160 decoder beats after the reset
   differ from the page

On that tree a latency of 8 cycles passes and 9 fails, with one and two words owed at the reset's
end. At 6 and 7 cycles the PHY owes nothing when the reset ends, and the run fails with "lost its
timing", as it must.

The test has known limits. At 9 cycles only two words are owed when the reset ends, so a longer
flush in the engine could let that case pass on a faulty tree, while the 24-cycle case keeps a
wide margin. The timing is made for the 20 ns ``phy_clk`` and a core clock near 8.695 ns. Dies 3
and 10 get the same encoder page data, so a word carried over between those two pages would not
be seen. No case covers the status byte of a poll taken before the reset. A poll's word that comes
late reaches the engine while ``ENABLE`` is still clear or before any new poll can start, because
the engine starts no STAT cycle while an earlier one is unanswered, so the released RTL shows no
fault at the ports, and the fix for that word is read in the RTL only.
