========================================
NAND channel engine: ports and registers
========================================

The engine runs one NAND channel. The flash translation processor hands it 64-bit page-operation
descriptors on the command port and gets one completion back for each. Page data moves between the
engine and the ECC codec on the north edge, and bus cycles go to the NAND PHY on the west edge. An
APB3 slave on the east edge holds timings, the die map, the suspend opcodes and counters. This
document gives everything that is seen at the ports, to the level a testbench needs. It describes
release 1.1. How release 1.0 differs is given once, at the end.

The numbers below are for the built configuration, ``NUM_DIES`` = 16. ``NUM_DIES`` can also be 8
or 32, and there are ``NUM_DIES`` / 2 chip enables, each carrying two LUNs. Each die queue holds
``QUEUE_DEPTH`` descriptors. It defaults to 16, or to 32 at 8 dies, so setting ``NUM_DIES`` alone
gives 256 queue entries in all below 32 dies and 512 at 32. Release 1.1's RTL has no such
parameter, and its depth is 256 / ``NUM_DIES``.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset (active low, asserted asynchronously)
     - Ports
   * - ``core_clk``
     - 115 MHz
     - ``core_rst_n``
     - ``cmd_``, ``cpl_``, ``ecc_``
   * - ``phy_clk``
     - 50 MHz
     - ``phy_rst_n``
     - ``phy_``
   * - ``apb_clk``
     - 40 MHz
     - ``apb_rst_n``
     - ``apb_``

The three clocks are asynchronous to each other. Every input is sampled on the rising edge of its
clock and every output is driven from a register clocked by it. A reset must stay asserted for at
least 8 cycles of its own clock and at least 200 ns, so that the other domains see it. The
test ports (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``) are held at 0 in functional
operation.

The codec's interface for this channel is reset by ``core_rst_n`` together with the engine. The
NAND devices are not reset by any of the three resets.

Command port
============

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``cmd_valid``
     - in
     - 1
     - A descriptor is offered
   * - ``cmd_ready``
     - out
     - 1
     - The engine takes it in this cycle
   * - ``cmd_desc``
     - in
     - 64
     - The descriptor

A descriptor is transferred in a cycle where ``cmd_valid`` and ``cmd_ready`` are both high (the
handshake). ``cmd_ready`` comes from a register and never depends on ``cmd_valid`` or on the die
that the descriptor names. It is low while ``core_rst_n`` or ``phy_rst_n`` is asserted and until
the engine is out of reset on both sides. A completion FIFO of 16 entries sits behind the
completion port. While it has room for four or more, which is always so when no completion is
waiting for the completion port, ``cmd_ready`` stays high and a descriptor can be taken every
cycle. With less room the engine takes at most one descriptor every two cycles.

Descriptor format
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - ``tag``
     - Returned in the completion and on the ECC streams. The engine does not check tags
   * - 55:54
     - ``op``
     - 0 read, 1 program, 2 erase, 3 reserved
   * - 53
     - ``urgent``
     - Urgent read (valid with ``op`` = 0 only)
   * - 52:48
     - ``die``
     - Die number, below ``NUM_DIES``
   * - 47:20
     - reserved
     - Written as 0, ignored
   * - 19:9
     - ``block``
     - Block in the plane (2,048 blocks)
   * - 8
     - ``plane``
     - Plane (two planes a die)
   * - 7:0
     - ``page``
     - Page in the block (256 pages)

Bits 19:0 are the NAND row address without the LUN bit, as in the address table of *Introduction to
a 256Gb ONFI NAND flash chip* (section "NAND Flash storage unit"). A page is 8,192 + 448 = 8,640
bytes.

A descriptor is rejected, that is completed at once with code ``REJECTED`` and never issued, when
its ``op`` is 3, ``urgent`` is set with ``op`` other than 0, ``die`` is ``NUM_DIES`` or more, the
die is not mapped in the die map (a die mapped to a chip enable of ``NUM_DIES`` / 2 or above counts
as unmapped), its die queue is full (ordinary descriptors), or its die's urgent slot is taken
(urgent reads). The queue of each die holds 16 ordinary descriptors that have not yet been moved
into the die context, and the context holds two more, so the engine never rejects an ordinary
descriptor for a full queue while at most 16 of that die's ordinary descriptors are outstanding
(taken, with its completion not yet transferred on the completion port). The descriptor that makes 16 outstanding is the last one
guaranteed. With more outstanding, whether the next one is accepted or rejected depends on timing
and is free, but while nothing of the die has been issued at most 18 fit, so a 19th is rejected.
Each die has one urgent slot, which frees when the urgent read completes.

Completion port
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``cpl_valid``
     - out
     - 1
     - A completion is offered
   * - ``cpl_ready``
     - in
     - 1
     - The processor takes it in this cycle
   * - ``cpl_data``
     - out
     - 32
     - The completion

A completion is transferred when ``cpl_valid`` and ``cpl_ready`` are both high. ``cpl_valid`` and
``cpl_data`` hold until then. A completion stays offered across a ``phy_rst_n`` reset, and
``cpl_valid`` is low while ``core_rst_n`` is asserted.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - ``tag``
     - The descriptor's tag
   * - 23:19
     - ``die``
     - The descriptor's die
   * - 18:17
     - ``op``
     - The descriptor's op
   * - 16
     - ``urgent``
     - The descriptor's urgent bit
   * - 15:8
     - ``status``
     - The last NAND status byte read for the operation, 0 where none was read
   * - 7:2
     - reserved
     - 0
   * - 1:0
     - ``code``
     - 0 ``OK``, 1 ``FAIL``, 2 ``ABORTED``, 3 ``REJECTED``

``FAIL`` is given when the status byte that ends a program or erase has its FAIL bit (bit 0) set.
A read completes after its last codeword has been sent to the decoder, with code ``OK``. Every
taken descriptor gets exactly one completion, except those dropped by ``core_rst_n``. Completions
that fall due together go out lowest die first, and a die's main operation before its urgent read.

ECC encoder port
================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``ecc_enc_req_valid``
     - out
     - 1
     - A page is requested
   * - ``ecc_enc_req_ready``
     - in
     - 1
     - The encoder takes the request
   * - ``ecc_enc_req_tag``
     - out
     - 8
     - Tag of the program descriptor
   * - ``ecc_enc_valid``
     - in
     - 1
     - A 64-bit beat of encoded page data is offered
   * - ``ecc_enc_ready``
     - out
     - 1
     - The engine takes the beat
   * - ``ecc_enc_data``
     - in
     - 64
     - The beat
   * - ``ecc_enc_last``
     - in
     - 1
     - The last beat of the page

For each program the engine makes one page request. The encoder answers requests in order, with
exactly 1,080 beats each (8,640 bytes), ``ecc_enc_last`` on the 1,080th. Byte 0 of a beat is bits
7:0, and the beat's four 16-bit words go to the bus in order, bits 15:0 first. The engine makes the
request when the program is picked, for a pair the plane-0 page first, and asks for the next page
only after the last beat of the previous one. ``ecc_enc_req_valid`` and ``ecc_enc_ready`` are low
while either ``core_rst_n`` or ``phy_rst_n`` is asserted. After a ``phy_rst_n`` that aborts a
program, the engine still takes the beats owed for its page, up to ``ecc_enc_last``, and drops
them, so the encoder stream stays in step.

ECC decoder port
================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``ecc_dec_valid``
     - out
     - 1
     - A 64-bit beat of read data
   * - ``ecc_dec_data``
     - out
     - 64
     - The beat
   * - ``ecc_dec_tag``
     - out
     - 8
     - Tag of the read descriptor
   * - ``ecc_dec_last``
     - out
     - 1
     - The last beat of a codeword
   * - ``ecc_dec_credit``
     - in
     - 1
     - One codeword credit returned, a one-cycle pulse. Each cycle with ``ecc_dec_credit`` high
       returns one credit

A page is eight codewords of 1,080 bytes, each 135 beats. The engine sends a codeword's 135 beats
in 135 consecutive cycles, ``ecc_dec_last`` on the last, and the decoder has no back-pressure
other than credits. A credit stands for room for one codeword in the decoder. After
``core_rst_n`` the engine holds two credits. It takes one when it starts a codeword's data-out on
the NAND bus, and the decoder gives it back with a pulse on ``ecc_dec_credit`` when it is done with
that codeword. The decoder never returns more credits than it has been sent codewords. After a
``phy_rst_n`` reset, a codeword whose beats have started toward the decoder is finished, and the
credits of codewords that were not sent are taken back by the engine itself.

PHY port
========

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``phy_ce_n``
     - out
     - ``NUM_DIES``/2
     - Chip enables, active low
   * - ``phy_cyc_valid``
     - out
     - 1
     - A bus cycle is offered
   * - ``phy_cyc_type``
     - out
     - 2
     - 0 command, 1 address, 2 data-in (write to the NAND), 3 data-out (read from the NAND)
   * - ``phy_dq_out``
     - out
     - 16
     - Command or address byte in bits 7:0 (15:8 zero), or the data-in word
   * - ``phy_ready``
     - in
     - 1
     - The PHY takes the cycle
   * - ``phy_dq_in``
     - in
     - 16
     - A word read from the NAND
   * - ``phy_dq_in_valid``
     - in
     - 1
     - ``phy_dq_in`` is valid

A bus cycle happens when ``phy_cyc_valid`` and ``phy_ready`` are both high. Exactly one bit of
``phy_ce_n`` is low with every valid cycle, and it selects the target. Every chip enable is high
while the PHY side is in reset, while the core side is in reset, and between operations. For each
data-out cycle the PHY returns one word on ``phy_dq_in`` with ``phy_dq_in_valid``, in order, one or
more cycles later. The engine takes every returned word, so the PHY needs no back-pressure there. A
status read is a data-out cycle whose word carries the status byte in bits 7:0.

Die numbers map to targets and LUNs by the die map register. With the reset values, die ``d`` is
LUN ``d`` mod 2 of chip enable ``d`` / 2. An address is five cycles, two column bytes and three row
bytes, least significant first. The row is ``{LUN, block, plane, page}`` (21 bits), and the column
is the byte offset in the page. The column of 00h and 80h is 0. A status read, suspend and resume
carry the three row bytes only.

Bus sequences
-------------

Each sequence below runs on the die's chip enable without another target's cycle in between, except
where stated. ``C`` is a command cycle, ``A5`` five address cycles, ``A3`` three row address cycles,
``W(n)`` at least n cycles with ``phy_cyc_valid`` low between the two cycles it separates,
``DIN(n)`` and ``DOUT(n)`` n data cycles.

.. list-table::
   :header-rows: 1

   * - Operation
     - Cycles
   * - Read
     - ``C 00h, A5, C 30h``
   * - Two-plane read
     - ``C 00h, A5 (plane 0), C 32h, C 00h, A5 (plane 1), C 30h``
   * - Program
     - ``C 80h, A5, W(tADL), DIN(4320), C 10h``
   * - Two-plane program
     - ``C 80h, A5 (plane 0), W(tADL), DIN(4320), C 11h, C 80h, A5 (plane 1), W(tADL), DIN(4320), C 10h``
   * - Erase
     - ``C 60h, A3, C D0h``
   * - Two-plane erase
     - ``C 60h, A3 (plane 0), C D1h, C 60h, A3 (plane 1), C D0h``
   * - Status poll
     - ``C 78h, A3, W(tWHR), DOUT(1)``
   * - Codeword data-out
     - ``C 06h, A5 (column of the codeword), C E0h, W(tCCS), DOUT(540)``, then further codewords of
       the page follow as ``DOUT(540)`` each, with no command, while the read holds the bus
   * - Suspend
     - ``C (suspend opcode), A3`` with the row of the operation in flight
   * - Resume
     - ``C (resume opcode), A3`` with the same row, directly after the urgent read's last codeword
   * - Reset
     - ``C FFh`` on each chip enable with a mapped die, lowest chip enable first

The column of codeword ``k`` is ``1080 * k``. A two-plane read returns plane 0's page and then plane
1's page, each with its own codeword data-out. The data phase of a page is the DOUT or DIN cycles of
its 4,320 words. The engine never sends a command other than a status poll, a reset or, to a die
that is programming or erasing, the suspend opcode while a LUN is busy.

Operation flow
--------------

A program or erase is timed by the die's completion timer, in ticks of 128 ``core_clk`` cycles
(1.113 us), loaded when its confirm command (10h or D0h) has been sent on the bus. A read is timed
from its 30h. When the timer runs out, the die is polled with 78h. If the status shows RDY (bit 6)
clear, the poll is repeated after the poll interval. Otherwise a program or erase completes with
the status byte, and a read goes to data-out.

Every read's data-out starts with ``06h-E0h`` and the full five-byte address, also directly after
its status poll, because a LUN keeps returning status after 78h. The address selects the LUN
again, since 00h alone would return the LUN that the last 78h addressed, which may be the other
LUN of the target. A codeword's data-out starts only when a decoder credit is free and the read
staging buffer has room for the whole codeword.

Once a read's data phase has started, the read holds the bus until its last codeword (the
sixteenth for a pair) has been issued. During the hold, status polls, other reads, programs and
erases wait, and so does the bus sequence of a program whose data is ready. Only an urgent read
or its suspend goes ahead, and that ends the hold. The hold also ends when every codeword issued
so far has started on the decoder port and no credit is free. The bus then goes idle with every
chip enable high, and the page resumes later with ``06h-E0h`` at the next codeword's column and
holds the bus again from there. The
codewords of a page follow each other with no command only while the hold lasts.

A program's bus sequence, from its first 80h to its last 10h or 11h-80h-10h, is never interrupted.
It starts once a codeword of the first page's encoder data is in the program staging buffer. The
second page of a pair follows in the same sequence without that wait, and its data-in cycles can
pause while words are missing.

Multi-plane pairs
-----------------

The two oldest ordinary descriptors of a die issue as one two-plane operation when pairing is
enabled (``CTRL.PAIR``), both have the same ``op``, their planes differ, and, for reads and
programs, their pages are equal. Erases pair with any blocks. The choice is made when the die is
picked. A die whose second oldest descriptor is still on its way into the die context waits for
it, so that the two oldest are always compared. A pairable second oldest taken up to three core
cycles after the oldest always pairs with it. One taken later pairs only if it reaches the die
context before the pick, which is free. The descriptor for plane 0 always goes first on the
bus, and its row is the one that the pair's status polls, suspend and resume carry. A pair
completes in queue order with one status byte, after its poll for a program or erase and after
both pages have reached the decoder for a read. Urgent reads never pair.

Scheduling and ordering
=======================

Once per bus slot the engine picks one die. Classes in priority order:

1. Urgent: suspend a programming or erasing die for its urgent read, or start the urgent read of
   an idle or suspended die.
2. The next codeword of a read whose data phase has started.
3. A status poll that is due.
4. An ordinary read, or the first codeword of any read's page.
5. An ordinary program or erase.

Inside a class the dies are served round robin.

The ordering rules are:

* Ordinary descriptors of one die are issued and completed in the order taken. A read never passes
  an earlier program or erase of its die.
* Descriptors of different dies are independent, and their completions can come in any order.
* An urgent read is ordered only against the operation in flight on its die. It passes the queued
  operations of its die, so its order against a queued program or erase of the same page is free.
* An urgent read whose page is the page being programmed, or whose block is the block being
  erased, is not suspended for. It waits until that operation completes. The check is made once,
  when the urgent read is taken, against the operation in flight on its die only (the same plane,
  block and page for a program, the same plane and block for an erase, either half of a pair).
* A die with a status poll in flight is not suspended. Its urgent read waits for the poll's result.
* A program is not issued while the other LUN on its chip enable has a read in progress, page
  data not yet read out, or an operation suspending or suspended (from the suspend until the
  resume has been sent or the operation has completed), because 80h can clear the page registers
  of the idle LUNs on a target.
* A read, an urgent read or a suspend is not issued while the other LUN on its chip enable has a
  program that was picked and is waiting for encoder data. At most one program in the engine
  waits for its encoder data at a time.
* A rejected descriptor completes without touching any queue, in any order against other
  completions.

Urgent reads and suspend
------------------------

An urgent read of an idle die is issued as an ordinary read ahead of the die's queue. An urgent read
of a die that is programming (after its 10h) or erasing, with no poll in flight, makes the engine
send the suspend opcode with the row of the operation in flight. With the bus idle, the suspend
opcode enters the PHY command FIFO at most 6 core cycles after the urgent descriptor's handshake.
The engine then waits the suspend latency and polls the die. The poll gives one of three results:

* Ready with the suspended bit set: the urgent read runs, the resume opcode and its row follow its
  last codeword directly, and the suspended operation is polled again after the poll interval.
* Ready with the suspended bit clear: the operation finished before the suspend took effect. It
  completes with its own status, FAIL included, and the urgent read runs with no resume.
* Not ready: the poll is repeated after the poll interval.

An urgent read of a die that is reading waits until that read completes. A second urgent read for
a die whose urgent slot is taken is rejected.

Once the suspend opcode has been picked, the urgent read is in flight, and so is the operation it
suspends. Clearing ``CTRL.ENABLE`` from then on stops neither. The suspend's wait and polls, the
urgent read and the resume all run with ``ENABLE`` clear, and both the urgent read and the
suspended operation complete. This holds wherever ``ENABLE`` clears: after the suspend has been
picked but before its cycles have left the PHY command FIFO, during the suspend latency, during a
poll, and after a poll has shown the die suspended (the suspended status bit set, and the
urgent read not yet picked). It also holds where the poll finds the operation finished, in
which case the urgent read runs with no resume. A PHY reset ends the suspend as the section on
resets gives. An urgent read still in its slot after that reset is no longer in flight, and waits
for ``ENABLE`` and the reset sequence like any other. An urgent read whose suspend has not been picked
when ``ENABLE`` clears is not in flight: no suspend is sent while ``ENABLE`` is clear, the
operation on the array completes normally, and the urgent read waits in its slot until ``ENABLE``
is set again. The ``ENABLE`` write reaches the core clock through the APB bridge, so for a suspend
picked within a few core cycles of the write taking effect, which of these two cases applies is
free.

Reset of one domain
===================

``core_rst_n`` alone
   The queues, die contexts, FIFOs, staging buffers and registers clear, and no completion is sent
   for dropped work. The codec's interface for this channel is reset with it. The PHY side sees the
   core in reset, flushes its side of the FIFOs and staging buffers, and leaves the bus idle with
   every chip enable high. The engine drops the words that the PHY returns after the reset for
   data-out and status cycles taken before it, however late they come. After the reset the engine
   waits for ``CTRL.ENABLE`` and then sends FFh to each chip enable that has a mapped die, lowest
   chip enable first. ``T_POLL`` after the last FFh every mapped die is polled with 78h, and polled
   again at the poll interval until it shows ready. No other operation goes to any die before every
   mapped die has shown ready, and ``STATUS.INIT_DONE`` is set then. Descriptors can be taken before
   then and wait in their queues. Once started, the FFh sequence and its polls run to the end even
   if ``ENABLE`` clears, and ``INIT_DONE`` is then set.

``phy_rst_n`` alone
   The PHY side clears, and ``STATUS.INIT_DONE`` clears. The core side flushes its halves of the
   FIFOs and staging buffers. Every operation that has been picked and has not completed ends with
   code ``ABORTED`` and the last status byte read for it, 0 if none. The polls after a suspend and
   after its resume are read for the suspended operation, and the urgent read's own polls for the
   urgent read. This covers a program still
   waiting for encoder data, a read whose pages are still draining toward the decoder, and a
   suspending or suspended operation together with its urgent read, started or not. An urgent read
   that waits for a die that is not suspending stays in its slot and runs after the reset, and
   queued descriptors stay queued. Completions that were already due at the reset go out with
   their normal code. Once the PHY side is out of reset, ``CTRL.ENABLE`` is set and the aborted
   operations' completions have been queued, the FFh sequence and its polls run again as after
   ``core_rst_n``. The ECC streams stay in step as their sections say.

``apb_rst_n`` alone
   The APB bridge clears, and an access in progress gets no answer. It is never replayed, but a
   write cut by the reset may or may not take effect, because the core side may already have taken
   it. The registers keep their values.

A reset reaches the ports of another clock domain through a synchronizer, within a few cycles of
that domain's clock. Every chip enable is high within 4 ``phy_clk`` cycles of ``core_rst_n``
falling, and ``cmd_ready``, ``ecc_enc_ready`` and ``ecc_enc_req_valid`` are low within 5
``core_clk`` cycles of ``phy_rst_n`` falling. They stay so until the reset has ended and the other
side has seen it. An APB access waits up to 8 ``apb_clk`` cycles for the core side to be out of
reset, and then ends with ``apb_pslverr`` high and no effect. An access that is waiting for its
answer when the core side goes into reset also ends with ``apb_pslverr``.

The first cycle after any reset ends is an ordinary cycle. A descriptor offered then is handled as
at any other time once ``cmd_ready`` is high, and an APB access offered then is served with wait
states.

APB port and registers
======================

The port is an APB3 slave with wait states. An access is captured in its first cycle with
``apb_psel`` high and ends with one cycle of ``apb_pready``. Every access crosses to ``core_clk``,
so ``apb_pready`` rises a few cycles into the access phase. ``apb_paddr`` is a byte address, and
only word accesses exist (bits 1:0 ignored). An access to an address not listed ends with
``apb_pslverr`` high and has no effect. ``apb_prdata`` is 0 for every write and every access that
ends with ``apb_pslverr``. A write to a read-only register has no effect and no ``apb_pslverr``.
Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - 0 ``ENABLE``, 1 ``PAIR``
     - RW
     - 0x2
     - The engine issues nothing until ``ENABLE`` is set. Clearing it stops new operations and
       lets those in flight finish, an urgent read whose suspend has been picked among them. An
       operation is in flight from its pick, and its cycles can reach the bus well after the
       clear, behind those queued ahead of it. ``PAIR`` allows multi-plane pairs.
   * - 0x004
     - ``STATUS``
     - 0 ``INIT_DONE``, 1 ``PHY_RESET``
     - RO
     - 0
     - ``INIT_DONE``: the reset sequence after enable has finished. It clears on a PHY reset and is
       set again when the sequence after it has finished. ``PHY_RESET``: the PHY side is in reset.
   * - 0x010
     - ``T_READ``
     - 11:0
     - RW
     - 45
     - tR in ticks (50 us)
   * - 0x014
     - ``T_PROG``
     - 11:0
     - RW
     - 809
     - tPROG in ticks (900 us)
   * - 0x018
     - ``T_ERASE``
     - 11:0
     - RW
     - 2696
     - tBERS in ticks (3 ms)
   * - 0x01C
     - ``T_SUSPEND``
     - 11:0
     - RW
     - 18
     - Suspend latency in ticks, from the suspend opcode to the first poll
   * - 0x020
     - ``T_POLL``
     - 11:0
     - RW
     - 9
     - Poll interval in ticks, also the wait after FFh and after resume
   * - 0x024
     - ``T_WHR``
     - 7:0
     - RW
     - 6
     - Idle phy_clk cycles between the last address cycle of 78h and its status data-out
   * - 0x028
     - ``T_CCS``
     - 7:0
     - RW
     - 15
     - Idle phy_clk cycles between E0h and the first data-out word
   * - 0x02C
     - ``T_ADL``
     - 7:0
     - RW
     - 15
     - Idle phy_clk cycles between the last address cycle of 80h and the first data-in word
   * - 0x030
     - ``SUSPEND_OPS``
     - 7:0 suspend opcode, 15:8 resume opcode, 18:16 suspended status bit
     - RW
     - 0x0002_D2B0
     - Vendor suspend (B0h) and resume (D2h) opcodes, and the status bit that shows a suspended LUN
   * - 0x100 + 4d, d below ``NUM_DIES``
     - ``DIE_MAP[d]``
     - 3:0 chip enable, 4 LUN, 8 ``MAPPED``
     - RW
     - ``{1, d mod 2, d / 2}``
     - Target and LUN of die ``d``. A chip enable of ``NUM_DIES`` / 2 or above counts as
       unmapped. Writes are checked, as the section below gives.
   * - 0x200
     - ``CNT_READS``
     - 31:0
     - RW
     - 0
     - Read completions with code ``OK`` or ``FAIL``
   * - 0x204
     - ``CNT_PROGRAMS``
     - 31:0
     - RW
     - 0
     - Program completions with code ``OK`` or ``FAIL``
   * - 0x208
     - ``CNT_ERASES``
     - 31:0
     - RW
     - 0
     - Erase completions with code ``OK`` or ``FAIL``
   * - 0x20C
     - ``CNT_SUSPENDS``
     - 31:0
     - RW
     - 0
     - Suspends issued, each counted when its entry is written into the PHY command FIFO
   * - 0x210
     - ``CNT_FAILS``
     - 31:0
     - RW
     - 0
     - Completions with code ``FAIL``
   * - 0x214
     - ``CNT_ABORTS``
     - 31:0
     - RW
     - 0
     - Completions with code ``ABORTED``
   * - 0x218
     - ``CNT_REJECTS``
     - 31:0
     - RW
     - 0
     - Completions with code ``REJECTED``
   * - 0x21C
     - ``SUSPEND_LATENCY``
     - 7:0
     - RO
     - 0
     - For the last suspend, the number of the core cycle in which its entry is written into the
       PHY command FIFO, counting the handshake of its urgent read as cycle 1. It stops at 255.

A completion counter counts completions as they are offered on the completion port. Every counter
wraps, and a write to a counter loads the written value. Timing registers are read by the engine
when it loads a timer or starts a wait, so a write takes effect from the next one. A wait register
is read when the sequencer writes its wait into the PHY command FIFO, which can be well ahead of
the bus, for example a pair's second tADL behind the first page's data-in.

Die map writes
--------------

A die is mapped when its ``MAPPED`` bit is set and its chip enable is below ``NUM_DIES`` / 2. No
two mapped dies may share a chip enable and a LUN, since an operation would then reach the wrong
die. A write to ``DIE_MAP[d]`` is checked against the map as it stands:

.. list-table::
   :header-rows: 1

   * - Write to ``DIE_MAP[d]``
     - Outcome
   * - Any value while ``CTRL.ENABLE`` is set
     - Refused
   * - With ``ENABLE`` clear, a value that leaves die ``d`` mapped on the chip enable and LUN of
       another mapped die
     - Refused
   * - With ``ENABLE`` clear, a value that leaves die ``d`` unmapped (``MAPPED`` clear, or a chip
       enable of ``NUM_DIES`` / 2 or above)
     - Taken
   * - With ``ENABLE`` clear, any other value, die ``d``'s own present pair included
     - Taken

A refused write ends with ``apb_pslverr`` high and changes nothing. Die ``d``'s own present value
is not compared, so rewriting a die with its own pair is taken. An unmapped die's pair is not
compared either. Reads of ``DIE_MAP`` and every other register are not affected, and after a core
reset each die has a pair of its own (LUN ``d`` mod 2 of chip enable ``d`` / 2), so any first write
is checked against that map. Only the fields listed are compared: bits 7:5 and 31:9 of the written
value are ignored, as for every register.

A die's map entry must not change while the die has a descriptor queued or in flight, or an urgent
read in its slot. The engine does not check this, and the outcome of such a write is undefined.
Firmware remaps a die, for example when one is retired, in this order:

1. Stop submitting descriptors.
2. Wait, with ``ENABLE`` still set, until every descriptor taken has completed. Queued descriptors
   and urgent reads whose suspend has not been picked are issued only while ``ENABLE`` is set, so
   clearing it first would leave them waiting.
3. Clear ``ENABLE``.
4. Write the new map. To swap the pairs of two dies, first unmap one of them, then write the other
   with the freed pair, then write the first with the other freed pair.
5. Set ``ENABLE`` again.

Firmware that clears ``ENABLE`` for another reason, with work still queued, gets the completions
of the operations in flight only, as the ``CTRL`` row gives.

The engine sends FFh at its reset sequence only to the chip enables that have a mapped die at that
time. A target that was unmapped during that pass and is mapped later gets FFh only at the next
core or PHY reset, so firmware that maps such a target must allow for that. A die that is mapped
after the reset sequence takes work as soon as ``ENABLE`` is set again. It gets neither FFh nor a
status poll first, and its first operation goes to the bus as that of any idle die. For example,
after die 4 has been unmapped during the reset sequence and mapped again to chip enable 2, LUN 0,
a program of die 4 queued before ``ENABLE`` is set starts with 80h on chip enable 2.

Where an APB write and the engine meet on one register (a counter written in the cycle it counts),
the write wins and the count is lost.

Throughput
==========

With reads and programs spread over every die, credits returned promptly and the bus free of
urgent traffic, a page's data phase takes exactly 4,320 ``phy_clk`` cycles (86.4 us), and each of
its codewords reaches the decoder in 135 consecutive ``core_clk`` cycles, 1,080 for the page. The
bus, not the ECC side, bounds the channel.

The 130 MHz grade
=================

Release 1.2 is the same engine as release 1.1, with ``core_clk`` at 7.692 ns (130 MHz). Its
ports, registers and cycle counts are release 1.1's. The completion timers tick every 128
``core_clk`` cycles, which is 0.985 us in the grade, so the timing registers' reset values, rounded
for the 1.113 us tick, would poll before the reference times (45 ticks are 44.3 us against tR of
50 us). Firmware must write the grade's values before it sets ``CTRL.ENABLE``:

.. list-table::
   :header-rows: 1

   * - Register
     - Value
     - Time at 7.692 ns
     - Reference time
   * - ``T_READ``
     - 51
     - 50.213 us
     - tR, 50 us
   * - ``T_PROG``
     - 915
     - 900.887 us
     - tPROG, 900 us
   * - ``T_ERASE``
     - 3,047
     - 3,000.003 us
     - tBERS, 3 ms
   * - ``T_SUSPEND``
     - 21
     - 20.676 us
     - suspend latency, 20 us
   * - ``T_POLL``
     - 11
     - 10.830 us
     - poll interval, 10 us

The 12-bit registers reach 4.03 ms in the grade, 1.34 times tBERS. ``T_ERASE`` = 3,047 lies only
1 ppm over tBERS at 7.692 ns, so the first poll of an erase can come a few nanoseconds early if
the core clock runs fast. With a core clock that may run fast of 130 MHz, firmware should write
3,048 (3,001.0 us), which costs at most one tick per erase.

The 32-die derivative
=====================

Release 1.3 is release 1.1 built with ``NUM_DIES`` = 32 and ``QUEUE_DEPTH`` = 16. Clocks, resets,
the descriptor and completion formats, bus sequences, scheduling and the timer tick are release
1.1's, and so are the reset values of the timing registers. The throughput and the suspend latency
given above hold with all 32 dies mapped. What changes is the chip enable bus, the die beside the
tag on both ECC streams, the meaning of a tag, and the die map.

Ports
-----

Every port not listed here is release 1.1's.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``phy_ce_n``
     - out
     - 16
     - ``phy_clk``
     - Chip enables, active low, two LUNs each
   * - ``ecc_enc_req_die``
     - out
     - 5
     - ``core_clk``
     - Die of the program descriptor whose page is requested
   * - ``ecc_dec_die``
     - out
     - 5
     - ``core_clk``
     - Die of the read descriptor that the beat belongs to

``ecc_enc_req_die`` is loaded together with ``ecc_enc_req_tag`` in the cycle in which
``ecc_enc_req_valid`` rises, and both hold until the next request, also after the handshake and
across a ``phy_rst_n`` reset. Both pages of a two-plane program carry the same die.
``ecc_dec_die`` is loaded together with ``ecc_dec_tag`` on every beat with ``ecc_dec_valid``, and
it holds between codewords. Both new ports are driven from registers, are 0 after ``core_rst_n``
and belong to the ``ecc_`` interface in timing and placement.

Tags
----

A descriptor is named by its die and its tag. With 16 descriptors a die guaranteed, 32 dies can
have 512 outstanding, twice the number of tag values. Firmware must keep a tag unique among the
outstanding descriptors of its die, urgent reads included, and may use the same tag on other dies.
For example, die 3 and die 17 may both have tag 0x25 outstanding. Their completions differ in the
``die`` field, and their pages differ in ``ecc_enc_req_die`` or ``ecc_dec_die``, so the codec
must key its pages by die and tag. The engine does not check tags.

Queue
-----

Each die queue holds 16 ordinary descriptors that have not yet been moved into the die context,
and the context holds two more, as at 16 dies. The engine therefore never rejects an ordinary
descriptor for a full queue while at most 16 of that die's ordinary descriptors are outstanding
(taken, with its completion not yet transferred on the completion port), and the descriptor that
makes 16 outstanding is the last one guaranteed. With more outstanding,
acceptance depends on timing, but while nothing of the die has been issued at most 18 fit, so a
19th is rejected. Each die keeps one urgent slot, which frees when its urgent read completes. Every
value of the 5-bit ``die`` field is a die, so no descriptor is rejected for its die number.

Registers
---------

The register map holds 32 ``DIE_MAP`` entries, at 0x100 to 0x17C. Only the die map grows with
``NUM_DIES``. Every other register, the counters included, keeps release 1.1's address, width and
reset value. An access to 0x180 to 0x1FC ends with ``apb_pslverr`` like any address not listed.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x100 + 4d, d from 0 to 31
     - ``DIE_MAP[d]``
     - 3:0 chip enable (0 to 15), 4 LUN, 8 ``MAPPED``
     - RW
     - 0x100 + 0x10 x (d mod 2) + d / 2
     - Target and LUN of die ``d``

At reset die ``d`` is mapped to LUN ``d`` mod 2 of chip enable ``d`` / 2, so every die is mapped
and each of the 16 chip enables carries two dies. After a core or PHY reset, FFh therefore goes to
all 16 chip enables.

.. list-table::
   :header-rows: 1

   * - Die
     - Address
     - Reset value
     - Chip enable
     - LUN
   * - 0
     - 0x100
     - 0x100
     - 0
     - 0
   * - 1
     - 0x104
     - 0x110
     - 0
     - 1
   * - 3
     - 0x10C
     - 0x111
     - 1
     - 1
   * - 16
     - 0x140
     - 0x108
     - 8
     - 0
   * - 17
     - 0x144
     - 0x118
     - 8
     - 1
   * - 30
     - 0x178
     - 0x10F
     - 15
     - 0
   * - 31
     - 0x17C
     - 0x11F
     - 15
     - 1

At 32 dies every chip enable value from 0 to 15 is a real chip enable, so the rule that a chip
enable of ``NUM_DIES`` / 2 or above counts as unmapped cannot apply. A die is unmapped only by
clearing its ``MAPPED`` bit, and a die map write is refused only while ``ENABLE`` is set or when it
would clash with another mapped die. Bits 7:5 of a write are ignored as before, so 0x10 in bits 4:0
means LUN 1 of chip enable 0 and never a chip enable 16.

Sticky error bits (release 1.5)
===============================

Release 1.5 is release 1.1 with two more bits in ``STATUS``. They record the two kinds of access
that the register file ends with ``apb_pslverr``, so that firmware behind an interconnect that
drops ``apb_pslverr`` can still tell that an access went wrong. Every other port, register and
cycle count is release 1.1's.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x004
     - ``STATUS``
     - 0 ``INIT_DONE``, 1 ``PHY_RESET``, 2 ``ADDR_ERROR``, 3 ``MAP_REFUSED``
     - RO (1:0), W1C (3:2)
     - 0
     - Bits 1:0 as in release 1.1. ``ADDR_ERROR``: a read or write to an address not listed has
       been served since the bit was last cleared. ``MAP_REFUSED``: a refused ``DIE_MAP`` write has
       been served since the bit was last cleared.

Setting
-------

An access is served when the core side of the bridge hands it to the register file. Each served
access that ends with ``apb_pslverr`` sets exactly one of the two bits:

.. list-table::
   :header-rows: 1

   * - Served access
     - ``ADDR_ERROR``
     - ``MAP_REFUSED``
   * - Read or write to an address not listed (with 16 dies 0x140 to 0x1FC, and every address
       outside the table, such as 0x008 or 0x400)
     - Set
     - Unchanged
   * - ``DIE_MAP`` write refused by the rules of the die map section (for example a write to
       0x10C while ``CTRL.ENABLE`` is set)
     - Unchanged
     - Set
   * - Any other access, ``DIE_MAP`` reads and taken ``DIE_MAP`` writes included
     - Unchanged
     - Unchanged

A bit is set by the time the access that sets it ends on APB, so a ``STATUS`` read that starts
after that sees it. An access that the bridge ends with ``apb_pslverr`` because the core side is
in reset is never served and sets nothing.

Clearing
--------

A write to ``STATUS`` with a 1 in bit 2 or bit 3 clears that bit, and a 0 leaves it. Bits 1:0
ignore writes. The write ends without ``apb_pslverr`` and with ``apb_prdata`` 0, like every write.
A read of ``STATUS`` returns the bits and never clears them. A set and a clear of one bit cannot
meet, because the register file serves one access at a time and a write to ``STATUS`` is never an
error. For example, after a read of 0x140 and a refused write to 0x10C, ``STATUS`` reads 0xC plus
bits 1:0, a write of 0x4 leaves 0x8, and a write of 0xC leaves 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Bits 3:2
   * - ``core_rst_n``
     - Cleared, and 0 until the next access that sets one is served
   * - ``phy_rst_n`` alone
     - Kept
   * - ``apb_rst_n`` alone
     - Kept. An access cut by the reset may or may not set its bit, as a write cut by the reset may
       or may not take effect

Single-port queue (release 1.7)
===============================

Release 1.7 keeps its descriptor queue in one single-port macro, and every port, register and rule
above holds as written. ``cmd_ready`` and the cycle in which each descriptor is taken and written
are release 1.6's, the queue holds 16 descriptors a die at 16 dies with two more in the context, and
at most 18 fit while nothing of the die has been issued. A prefetch into the context can come later
than in release 1.6, when the intake writes in the same cycle, so where this document leaves the
order of work across dies free, release 1.7 can pick in another order than release 1.6. Each die's
operations, pairs, completions and data are the same.

Differences from release 1.0
============================

Release 1.0 behaves as above with two exceptions.

* An urgent read that has not been picked waits for ``CTRL.ENABLE``, also after its suspend has
  gone out. Once a poll has shown the die suspended, neither the urgent read nor the resumed
  operation completes while ``ENABLE`` is clear, so firmware that clears ``ENABLE`` and waits for
  every completion waits until it sets ``ENABLE`` again. An urgent read that was already picked
  when ``ENABLE`` cleared completes in both releases.
* Every write to ``DIE_MAP`` is taken. A write while ``ENABLE`` is set gives undefined results, and
  two mapped dies on one chip enable and LUN are not stopped.

Releases without the bug fixes
==============================

Releases 1.3.2, 1.6.2 and 1.7.2 behave as this document says. Every earlier release breaks the
rule on words that the PHY returns after a core reset (the first item below), and releases 1.0 to
1.7 also break the two rules of the other items. Releases 1.3.1, 1.6.1 and 1.7.1 have the first
fault only. Releases 1.0, 1.1, 1.2, 1.4 and 1.5 are not rebuilt with the fixes, so they keep all
three.

* After a core reset, a word that the PHY returns for a data-out cycle taken before the reset, and
  that comes after the PHY side's flush has ended, is taken as a word of the next codeword. From
  then on every codeword of every read reaches the decoder shifted by one to three words, with no
  error or completion code to show it, until the next reset. With a reset of the least length
  (200 ns) a PHY that returns its words 9 or more ``phy_clk`` cycles after their data-out cycles
  shows the fault. The status byte of a poll taken before the reset passes into the engine in the
  same way, but the testbench found no effect of it at the ports.
* A program's bus sequence can start inside a read's bus hold. Where the program's first codeword
  of encoder data reaches the program staging buffer between the engine's pick of a read's first
  codeword and that codeword's data-out entry, 80h, the address, the 4,320 data-in words and 10h
  go out directly after that codeword, and the read's next codeword follows only after them, with
  ``06h-E0h``. The read then waits 86.4 us for the program, and its data phase is split. No data
  is wrong or lost.
* A die that is mapped after the reset sequence never takes work. Its descriptors are taken, and
  neither they nor an urgent read for it reach the bus, and no completion comes for them, until a
  core or PHY reset runs the reset sequence again with the die mapped.
