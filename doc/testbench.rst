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
