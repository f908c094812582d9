==================================
NAND channel engine: specification
==================================

The NAND channel engine runs one NAND channel of the recorder controller, and the chip carries
four of them. It takes page-operation descriptors from the flash translation processor, keeps them
in per-die queues, picks one die per bus slot, turns each pick into ONFI bus cycles for the PHY,
and moves page data between the PHY and the ECC codec through two staging buffers. This document
is the plan of the block, with its floorplan and clocking. What is seen at the ports and registers
is in the interface document (ports and registers), and the RTL units with their internal signals
are in the units document.

The block is hardened once, as the level ``nce`` with top module ``nce_top``, flat on IHP SG13G2
at 115 MHz. The same RTL is synthesized for sky130 at 87.5 MHz as the reference configuration
``nce_sky130``. Only the memory and clock-gate wrappers differ between the kits. ``NUM_DIES`` is 8,
16 or 32, and the block is built at 16. Figures are for 16 dies unless stated.

Sizes and margins
=================

Page and codeword
-----------------

A page of the reference part is 8,192 + 448 bytes (*Introduction to a 256Gb ONFI NAND flash chip*,
section "General overview"). The bus moves one 16-bit word per ``phy_clk`` cycle and the ECC side
one 64-bit beat per ``core_clk`` cycle. The codec protects a page as eight codewords.

==============  =====  =========  ==========
Unit            Bytes  PHY words  Core beats
==============  =====  =========  ==========
Page            8,640  4,320      1,080
Codeword        1,080  540        135
Staging buffer  4,096  2,048      512
==============  =====  =========  ==========

A page's data phase takes 4,320 PHY cycles of 20 ns, or 86.4 us. The same page crosses the ECC
side in 1,080 core cycles of 8.695 ns, or 9.4 us. Because the bus is about nine times slower, it
bounds the channel at 100 MB/s and the ECC side idles most of the time. The workload goals follow
from this. The worst page's data phase takes 4,320 PHY cycles, and its beats take 1,080 core
cycles on the ECC side, which means that each codeword leaves in 135 consecutive cycles.

Staging buffers and decoder credits
-----------------------------------

Each staging buffer is 512 x 64 bits, two 512x32 macros side by side, and holds 3.79 codewords.
The read side sends a codeword to the decoder only when all 135 of its beats are in the buffer,
because the decoder takes them in consecutive cycles while the bus delivers one beat every 80 ns.
The PHY returns words with no back-pressure, and therefore room for the whole codeword (135 beats)
is reserved before its data-out starts on the bus.

Two decoder credits let one codeword stream on the bus while the previous one is still in the
decoder. With one credit the bus would stop at every codeword boundary, and each restart costs
22 PHY cycles of 06h-E0h at the reset value of ``T_CCS``. With two, the credit of codeword k is
needed again when codeword k+2 starts, 21.6 us after k started. Codeword k has reached the decoder
about 12.0 us after its start (10.8 us on the bus, 1.2 us of drain), which leaves the decoder about
9.6 us to return each credit before the bus waits.

Two credits hold at most two codewords, 270 beats, in the read buffer. A 256-deep macro pair holds
only 256 beats, which makes 512 the smallest depth that works. With two credits the check for 135
free beats does not stall, but it stays because it is what protects the buffer, whatever the
credit count.

On the program side, data-in starts once one codeword is buffered, which is 10.8 us of bus time.
The encoder fills at up to one beat per core cycle, about nine times the bus rate, and the bus
only waits if the encoder stalls for more than about 10 us.

Queues
------

The descriptor memory is 256 x 64 bits in two 256x32 macros, split evenly between the dies. Each
die queue holds the descriptors not yet moved into the die context, which caches two more.

========  ============  ===================  =================================================
NUM_DIES  Chip enables  Queue depth per die  Outstanding per die, never rejected for a full queue
========  ============  ===================  =================================================
8         4             32                   32
16        8             16                   16
32        16            8                    8
========  ============  ===================  =================================================

The 32-die row is release 1.1's RTL. Release 1.3 keeps 16 entries a die at 32 dies in a memory
of 512 (section "The 32-die derivative").

A descriptor for a full die queue is rejected rather than held. The command port is in order, and
a held descriptor would stop every descriptor behind it, urgent reads to other dies included. A
queue full of programs frees its first entry only when a program completes, up to 900 us later
(3 ms behind an erase). Urgent reads use one slot per die beside the queue.

Completion timer
----------------

The die timers count ticks of 128 core cycles, 1.113 us, from one shared prescaler. Twelve bits
reach 4,095 ticks, or 4.56 ms. Eleven bits, or twelve bits of 64-cycle ticks, would reach only
2.28 ms, short of tBERS. The reference times are those of *Introduction to a 256Gb ONFI NAND flash
chip*, section "General overview", and the reset values round up.

=============  =========  =============  ===========  ========
Wait           Reference  Register       Reset value  Time
=============  =========  =============  ===========  ========
tR             50 us      ``T_READ``     45           50.1 us
tPROG          900 us     ``T_PROG``     809          900.5 us
tBERS          3 ms       ``T_ERASE``    2,696        3.001 ms
Suspend wait              ``T_SUSPEND``  18           20.0 us
Poll interval             ``T_POLL``     9            10.0 us
=============  =========  =============  ===========  ========

A timer loaded with N counts down to 0 at the Nth tick after the load and runs out at the next
one. The shared prescaler is not restarted at the load, so the timer runs out between N and N + 1
ticks after it. With the reset values rounded up, the first poll never comes before the
reference time. The range leaves 1.5 times tBERS for parts slower than the reference.

Urgent read latency
-------------------

Cycles are numbered from the handshake cycle as 1. The latency is the number of the cycle in
which the suspend entry is written into the command FIFO, and ``SUSPEND_LATENCY`` counts the same
way. With the bus idle the path is planned and built at 4 cycles against the limit of 6.

=====  ========================================================================================
Cycle  Action
=====  ========================================================================================
1      ``cmd_valid`` and ``cmd_ready`` are high, and the descriptor enters the skid register
2      ``nce_cmd_in`` checks it and writes the die's urgent slot, which also sets its suspend flag
3      ``nce_sched`` picks the suspend from that flag
4      ``nce_seq`` writes the suspend opcode entry into the command FIFO
=====  ========================================================================================

The bus counts as idle here when the sequencer can take the pick in cycle 3, which it cannot in
the cycle after another pick or a codeword. The two spare cycles allow one more register stage in
the intake or the sequencer if timing needs it. With the bus busy the suspend waits for the
sequence in progress. That can be a whole data-in of 86.4 us, or two for a two-plane program,
because a program is not interrupted.

Port budgets
------------

Each budget is the period less the external delay and the setup uncertainty (3% of the period) at
the slow corner. It has to hold the clock insertion delay, the port register and the wire to the
pin, with 5% derate.

==================  ========  ========  ===========  ==========
Interface           Period    External  Uncertainty  Block part
==================  ========  ========  ===========  ==========
``ecc_``            8.695 ns  3.5 ns    0.261 ns     4.934 ns
``cmd_``, ``cpl_``  8.695 ns  4.8 ns    0.261 ns     3.634 ns
``phy_``            20 ns     8 ns      0.6 ns       11.4 ns
``apb_``            25 ns     12.5 ns   0.75 ns      11.75 ns
==================  ========  ========  ===========  ==========

Ports are registered at the edge. Only the command and completion ports need their registers
close to the pins.

SRAM read path
--------------

The descriptor queue and the read staging buffer are read on ``core_clk``. The plan gives the IHP
macros' clock-to-DOUT at the slow corner as 5.3 ns (256x32) and 6.6 ns (512x32). These are the
plan's figures, to be checked against the slow-corner Liberty. Of the 8.434 ns left after
uncertainty, the 512x32 path takes 7.3 ns with derate and setup and leaves 1.1 ns of wire, which
puts its capture register at the macro pins. The 256x32 path takes about 5.9 ns and leaves 2.5 ns.
The program staging buffer is read on ``phy_clk`` with 20 ns to spare.

Crossing bound
--------------

Every path between two of the asynchronous clocks is bounded at 8.695 ns, the shortest period in
the block, as a data-path delay (``set_max_delay`` with ``-ignore_clock_latency``) with a hold
false path. A Gray pointer is read correctly only if all its bits arrive within one period of the
clock that moves it, and 8.695 ns covers the faster clock of every pair. A bound of one
destination period is wrong. With 20 ns on a core-to-PHY pointer that moves every 8.695 ns, one
bit can arrive at 19 ns and the others at 1 ns, and the PHY side samples 1110, three entries
ahead. FIFO words and the held APB address and data take the same bound. They are only used under
a synchronized pointer or toggle that arrives at least two destination cycles later.

Outline
-------

The first synthesis (synthesis document, section "Core size") replaces the plan's estimate here,
and the estimate stays beside it for comparison. The cells take 624,272 um2 with every flop at the
area of its scan twin, that is 6,102 flops at 63.5 um2 (387,501 um2, since every IHP flop has a
reset) and 236,770 um2 of other cells. The plan had estimated 605,000 um2, from about 6,000 flops
and 28,000 other cells at about 8 um2. The six macros take 795,134 um2 (two of 702.83 x 136.97 um
and four of 685.49 x 219.77 um). At 53% starting utilization, counting cells and macros over the
core, the core is 2.68 mm2 (plan 2.64 mm2), which as a 4:1 strip is 3,273 x 818 um (plan about
3,250 x 810 um). Two 220 um rows of staging macros then leave a channel of about 378 um between
them at the west end. The outline is recomputed from each synthesis and frozen with the RTL.

The 130 MHz grade
-----------------

Release 1.2 keeps every size above and runs ``core_clk`` at 7.692 ns. A core register path then has
7.692 - 0.231 = 7.461 ns less setup at the slow corner, 1.003 ns less than at 115 MHz, and each
``core_clk`` port path leaves the block that much less of its share. Every crossing and raw-reset
bound is 7.692 ns, which still covers the faster clock of every pair. The 512x32 read path takes
about 7.3 ns with derate and setup, since the kit's slow Liberty gives 6.56 to 6.78 ns from clock
to DOUT, which leaves about 0.16 ns for wire and skew. The grade's clock stage therefore clocks the
two read staging macros about 0.27 ns early and their capture registers about 0.26 ns late,
because the capture registers' next stage has more than 5 ns to spare (run 24 gives the
arrivals). The layout's own timing view and sign-off's differ from one endpoint to another by
-0.09 to +0.44 ns, sign-off mostly the slower, so the grade's repair aims 0.55 ns over its own
view: the largest gap and about 0.1 ns for its movement between layouts (runs 23 and 24).

The outline is release 1.1's, so the core is not recomputed from the grade's synthesis. Its
616,624 um2 of cells, with every flop at its scan twin's area, and the macros fill 52.9% of the
core.

The timer tick is 128 cycles of 7.692 ns, or 0.985 us, and twelve bits reach 4.03 ms, 1.34 times
tBERS. The reset values above would run out before the reference times, so firmware writes the
grade's values before it sets ``ENABLE``:

=============  =========  =============  ===========  ============
Wait           Reference  Register       Grade value  Time
=============  =========  =============  ===========  ============
tR             50 us      ``T_READ``     51           50.213 us
tPROG          900 us     ``T_PROG``     915          900.887 us
tBERS          3 ms       ``T_ERASE``    3,047        3,000.003 us
Suspend wait              ``T_SUSPEND``  21           20.676 us
Poll interval             ``T_POLL``     11           10.830 us
=============  =========  =============  ===========  ============

Units and data flow
===================

Descriptors enter through ``nce_cmd_in``, which writes ordinary ones to their die queue in
``nce_desc_queue`` and urgent reads to the die's urgent slot. The queue prefetches each die's two
head descriptors into ``nce_die_ctx``. ``nce_sched`` picks a die, and ``nce_seq`` writes the
pick's command, address, wait, status and data entries into ``nce_cmd_fifo``. On the PHY side
``nce_phy_if`` turns the entries into bus cycles and sends status bytes and ``DONE`` markers back
through ``nce_rsp_fifo``.

Read data goes from the PHY into ``nce_rd_stage`` on ``phy_clk`` and leaves toward the decoder on
``core_clk``. Program data comes from the encoder into ``nce_pg_stage`` on ``core_clk`` and goes
to the bus on ``phy_clk``. Completions leave through ``nce_cpl``, and ``nce_apb_bridge`` carries
register accesses into ``nce_regs``. The units document gives the FIFO entry formats and the
signals between the units.

Scheduling
==========

The classes and ordering rules are in the interface document. Every cycle the context array
registers one eligibility flag per die and class, with the masks of the sequencer and the read
staging buffer already applied. In each cycle in which the sequencer can take a pick, the
scheduler takes the highest class with a flag set and chooses in it the first die after that
class's round-robin pointer. The chosen context is updated in the same cycle, but its flags show
the update only a cycle later. The sequencer therefore takes a pick at most every second cycle,
and never in the cycle after a codeword, which moves the credits and the bus hold.

.. list-table::
   :header-rows: 1

   * - Class
     - The pick issues
     - A die is eligible when
   * - Urgent
     - The suspend opcode
     - Its urgent slot holds a read that did not hit the operation in flight when the slot was
       written, it waits on its timer for a program (after 10h), an erase or a resumed operation,
       and the other LUN on its chip enable has no program waiting for encoder data
   * -
     - The urgent read
     - Its urgent slot holds a read, it is idle or suspended, and the other LUN has no program
       waiting for encoder data
   * - Continuation
     - The next codeword
     - A later codeword of its page, or the first codeword of a pair's second page, is due, a credit
       and 135 beats of buffer are free, and no other read holds the bus
   * - Poll due
     - 78h
     - Its timer has run out, and no read holds the bus
   * - Read
     - A read, or a page's first codeword
     - Its head descriptor is a read, it is idle, and the other LUN has no program waiting for
       encoder data, or a read's page (urgent reads included) is ready for its first codeword with
       a credit and 135 beats free, and in both cases no read holds the bus
   * - Program or erase
     - The encoder requests, or the whole erase sequence to D0h
     - Its head descriptor is a program or erase, it is idle, and no read holds the bus. For a
       program the other LUN has no read in progress, no unread page data and no operation
       suspending or suspended, and no other program waits for encoder data.

A die's head descriptor is eligible only while no urgent read waits in its slot and both head
descriptors are cached or the die's queue is empty. The resume opcode and its three row bytes
belong to no class, because the sequencer writes them directly after the urgent read's last codeword
entries. A program pick only hands its encoder requests to ``nce_pg_stage``, plane 0 first for a
pair. The sequencer writes the program's bus sequence once ``pg_ready`` shows a codeword of the
first page buffered and no read holds the bus, and writes a pair's second ``DIN`` in the same
sequence without waiting for ``pg_ready`` again.

The pick loop runs from the flag registers through the 16-way priority and round robin and back
into the chosen context, with one more tree level at 32 dies. The eligibility logic lies between
the contexts and the flag registers, outside the loop. A pick from flags one cycle old is safe
only because no pick follows a pick or a codeword directly. The loop is not pipelined further,
because a pick made from stale state can choose a die twice or act on a state that has just
changed, and the contexts and the scheduler are placed as one group. The sequencer writes a
pick's entries as FIFO room allows, and the next pick is made once the last one is written. After
a reset the polls that follow the FFh sequence are ordinary poll picks, and no other class is
picked before every mapped die has shown ready.

Suspend protocol
================

An urgent read of a programming or erasing die runs as follows.

1. The pick issues the suspend opcode with three row address cycles of the operation in flight.
   ``CNT_SUSPENDS`` counts it and ``SUSPEND_LATENCY`` records the cycles when its entry is written
   into the command FIFO.
2. The ``DONE`` response for the opcode loads the timer with ``T_SUSPEND``, and the die is
   suspending. Only status polls go to it.
3. When the timer runs out, the die is polled with 78h. Not ready re-arms ``T_POLL``. Ready with
   the suspended bit of ``SUSPEND_OPS`` set makes the die suspended. Ready with the bit clear means
   that the operation ended first. It completes with its own status and the die is idle.
4. The urgent read runs as an ordinary read, with its tR, poll and data-out.
5. A suspended die then gets the resume opcode with the same row, written directly after the
   urgent read's last codeword, and its operation is polled ``T_POLL`` after the resume.

A die with a poll in flight is not suspended, because the poll could find it ready and the saved
operation would complete twice. Its urgent read waits for the poll result. A program can be
suspended only after its 10h, since nothing may come between 80h and 10h. An urgent read of the
page being programmed or the block being erased is not suspended for and waits for the end of the
operation.

Multi-plane pairs
=================

A pair is decided at the pick from the two cached head descriptors of a die. A die with one
cached head waits while its queue holds more, so the two oldest are always compared. With
``CTRL.PAIR`` set they pair when they have the same operation on different planes and, for reads
and programs, equal pages. Urgent reads do not pair. The pair issues as one pick with plane 0
first, using 00h-32h then 00h-30h for reads, 80h-11h then 80h-10h for programs, and 60h-D1h then
60h-D0h for erases. The first two are in *Introduction to a 256Gb ONFI NAND flash chip*,
sections "Read command" and "Write (programming) command", and the rule that both planes run the
same operation is in *How to mine the IO performance of NAND flash*. One timer and one poll serve
the pair, and both complete with its status in queue order.

A two-plane read reads out plane 0's page and then plane 1's, each starting with 06h-E0h, and
holds the bus for all 16 codewords while credits last. A two-plane program needs two encoder
pages, and ``nce_pg_stage`` sends the second request to the encoder after the last beat of the
first.

Clocks and crossings
====================

============  =========  ========  =================  ============================
Clock         Frequency  Period    Setup uncertainty  Reaches
============  =========  ========  =================  ============================
``core_clk``  115 MHz    8.695 ns  0.261 ns           All but the PHY side and APB
``phy_clk``   50 MHz     20 ns     0.6 ns             West channel
``apb_clk``   40 MHz     25 ns     0.75 ns            East end
============  =========  ========  =================  ============================

Hold uncertainty is 50 ps on each clock. In the ``shift`` mode all clocks run at 25 MHz. Any other
clock name in the constraints starts with the name of its source.

==================  ===========  =======================================================
Crossing            Direction    What crosses
==================  ===========  =======================================================
``nce_cmd_fifo``    core to phy  16 words of 32 bits in core flops, Gray pointers
``nce_rsp_fifo``    phy to core  8 words of 16 bits in PHY flops, Gray pointers
``nce_rd_stage``    phy to core  Beats in the macros, Gray pointers
``nce_pg_stage``    core to phy  Beats in the macros, Gray pointers
``nce_apb_bridge``  apb to core  Request and acknowledge toggles, held address and data
Reset views         each way     Synchronized resets, on two-flop synchronizers
==================  ===========  =======================================================

Pointers and toggles go both ways on three-flop synchronizers. FIFO words are read under the
synchronized write pointer, and the staging beats are written and read in the macros under the
synchronized pointers. The reset view synchronizers reset to "in reset". All paths in this table
are bounded at 8.695 ns as derived above.

Reset of one domain
===================

Each domain has one reset synchronizer that asserts with its raw reset and releases after two
flops of its own clock. A reset does not clear a flop of another domain. Each domain watches the
synchronized reset of every domain it crosses with through a two-flop view (the views are named in
the units document). While a view shows "in reset", the domain flushes its half of each crossing
with that domain synchronously and blocks its strobes into it. Both halves then restart from zero.
A raw reset lasts at least 200 ns, which is longer than the slowest view takes, and the live side
has flushed before the other side leaves reset. The port-level effect of each reset is in the
interface document.

A reset clears the pointers and toggles of its domain at once. The cleared value is a jump of
several bits, not a Gray step, and reaches the live side through three flops while the view takes
two. When both first stages resolve alike, the flush starts a cycle before the cleared pointer
arrives. Either first stage can resolve a cycle late, and the two can then arrive in the same
cycle. The live side therefore ignores a synchronized foreign pointer or toggle in each cycle in
which its view shows reset, rather than relying on the cycle of lead.

The ECC streams stay outside the PHY flush. The decoder credit counter and the encoder beat count
are core flops. After ``phy_rst_n`` the core side still finishes a codeword started toward the
decoder, returns the credits reserved for codewords not sent, and takes and drops the encoder
beats owed up to ``ecc_enc_last``. ``core_rst_n`` also resets the codec's interface for the
channel, and the credit counter starts at two, so that both sides agree on the credits after it.
A credit pulse only returns a credit that was used.

Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - IHP macro (um)
     - sky130 macro (um)
     - Port A, write
     - Port B, read
   * - Descriptor queue, 2
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97)
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.50)
     - ``core_clk``
     - ``core_clk``
   * - Read staging, 2
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.10 x 416.54)
     - ``phy_clk``
     - ``core_clk``
   * - Program staging, 2
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.10 x 416.54)
     - ``core_clk``
     - ``phy_clk``

On sky130 the write uses the read-write port and the read uses the read-only port. The wrapper
boundary is the same in both kits. With ``rd_en`` high in cycle t, read data is valid from cycle
t + 2 and holds until the next read's data. The IHP macros register DOUT and the sky130 macros
drive it after the falling edge, and both wrappers capture it in a register with no logic in
front. A read and a write of one address are not issued together, and a testbench assertion
checks it.

About 250 unused inputs a macro are tied off in the IHP wrapper (BIST inputs off, bit masks to all
ones, ``A_DLY`` and ``B_DLY`` to 1, the idle port's data), about 1,500 ties in all. The plan gives
a hold requirement of up to 1.0 ns into the IHP macro inputs at the slow corner, also to be
checked against the Liberty. About 1,000 delay cells are planned for it on the address, data and
enable inputs. ``test_mode`` forces both macro enables (MEN) low, and shift cannot write a macro.

Floorplan
=========

The outline is the 4:1 strip between the ECC codec to the north and the next channel engine to the
south. The macros block Metal1 to Metal4 and have all their pins on their bottom edge. They stand
in rows along the north and south core edges with their pins facing the logic between them.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
     - Orientation
   * - North-west corner
     - The two program staging macros side by side
     - R0, pins face south
   * - South-west corner
     - The two read staging macros side by side
     - MX, pins face north
   * - West channel, about 378 um between those rows
     - PHY-side logic, FIFO read sides, the staging capture registers
     -
   * - South edge, east of the read staging macros
     - The two descriptor queue macros, with the contexts, scheduler and sequencer above them
     - MX, pins face north
   * - East end
     - APB bridge and registers
     -

=====  ===================================================  ==================
Edge   Pins                                                 Count at 16 dies
=====  ===================================================  ==================
North  ECC ports east of the program staging macros,        254
       ``core_clk`` and ``core_rst_n`` at the middle,
       ``cmd_`` and ``cpl_`` over the contexts
West   ``phy_`` with ``phy_clk`` and ``phy_rst_n``          47 (55 at 32 dies)
East   ``apb_``, ``test_mode``, ``scan_en``, scan chains    105
South  None                                                 0
=====  ===================================================  ==================

The 64-bit staging paths run east and west through the channel, and the descriptor paths run
north from the queue macros. Both need horizontal tracks on Metal3 and Metal5, and the grid keeps
Metal5 over the macros only. It has Metal1 rails, TopMetal1 straps running north and south and fed
from TopMetal1 block pins, and Metal5 straps across each macro down to its ``VDD!``, ``VDDARRAY!``
and ``VSS!`` pins on Metal4. Signals use Metal1 to Metal5, and TopMetal2 belongs to the chip. The
strap pitch is checked by the static IR-drop analysis against the block's share of the 3% per
rail, which the integration notes give. Halos and blockages keep
cells out of the gaps between macros.

Clocking, scan and clock gating
===============================

``core_clk`` enters at the middle of the north edge and is balanced over about 5,340 flops and the
eight core-side macro clock pins. With IHP's fanout limit of 8 that takes at least five buffer
levels. ``phy_clk`` enters from the west and stays in the west channel, and ``apb_clk`` stays at
the east end.

Clock gates are integrated cells behind ``nce_clock_gate``, one for each die context, register
bank, capture register and FIFO storage. ``scan_en`` drives their test enable, which lets shift
clock all flops. The gates of the SRAM capture registers take ``test_mode`` as their test enable
instead. All flops are scan flops. Chains stay inside one clock domain, are balanced within it,
and are stitched in placement order. The top has ``SCAN_CHAINS`` = 10 scan ports, and the layout
spreads them over the domains as eight chains in the core domain and one each for the PHY and APB
domains. The floorplan document gives their lengths. No chain ends on a synchronizer's first
stage, which must feed only the second. ``test_mode`` bypasses the reset synchronizers, which puts
the resets under control of the ports in test.

Release 1.6 adds clock gates in front of registers that hold their value in most cycles of the
workload. Each gate takes the register's release 1.5 load condition as its enable, and the
register loads unconditionally on the gated clock, so that a gate stuck open changes the function.
These gates are also open while their domain's synchronized reset is asserted, because a
simulation started from zeros may see no falling edge of that reset. The reset still acts
asynchronously. The ports, the register map, the reset values and the cycle of every port
transaction are those of release 1.5. The units document lists each gate.

==================  ==========================  =============================================  ===============================================
Unit                Gates at 16 dies            Enable                                         Registers behind the gates
==================  ==========================  =============================================  ===============================================
``nce_regs``        10                          Write to the register's address                ``CTRL``, timings, ``SUSPEND_OPS`` (105 flops)
``nce_regs``        16, one per die             Accepted die map write to the die              The die's map entry (6 flops each)
``nce_regs``        8                           Counter write or count strobe, latency strobe  Seven counters, last suspend latency (232 flops)
``nce_apb_bridge``  2                           Access taken by the core, APB answer           Core copy of the access (45), ``apb_prdata`` (32)
``nce_sched``       6                           Pick of a class, any pick                      Round robin points (80), picked die and action (8)
``nce_seq``         7                           Sequence start, data-out, program request,     Snapshot of the written die, program tags,
                                                suspend command, completion read               ``hold_mask``, completion words (188 flops)
==================  ==========================  =============================================  ===============================================

A gate at the root of its subtree sees its clock 0.5 to 1.0 ns before its registers at the slow
corner. The enables of the ``nce_sched`` and ``nce_seq`` gates come from the pick and the
sequencer, so they are timed on a built tree with propagated clocks before a layout keeps them.

Size
====

The figures below come from the first synthesis at 16 dies (synthesis document, section "First
synthesis"). They replace the plan's estimate, which stays beside them for comparison. Nothing is
padded or cut to meet either.

==============================================  ================  ========================
Cells at 16 dies                                Plan estimate     First synthesis
==============================================  ================  ========================
Flops                                           about 6,000       6,102
Other cells of the units, clock gates included  about 18,500      26,240
Tie cells on macro inputs and reset pins        1,500 to 5,000    2, shared until layout
Clock tree, scan enable and reset trees         2,500             added in layout
Hold cells, mostly on macro inputs              1,200             added in layout
Timing repair buffers                           3,000             added in layout
Total standard cells                            32,700 to 36,200  32,344 before layout
==============================================  ================  ========================

The specification estimates about 32,000 placed cells, and the locked limits plan 64,000, twice
that. Sign-off's size check allows 1.5 times the planned figure, so its bar is 96,000 cells. Release
1.0 has 30,550 synthesized cells (buffers and ties aside, as the size check counts them) and 39,274
placed cells, under both the estimate's bar of 48,000 and the check's.

With the six macros the netlist holds 32,350 cells. Its other cells come out about 40% above the
plan, and 5,497 of them are inverters that the mapper chose as logic. At 8 and 32 dies the first
synthesis gives 20,995 and 53,521 cells. The plan's estimate by group and the flops of each unit
compare as follows. The flops are counted in the RTL and by instance name in the IHP netlist,
where synthesis has dropped 71 register bits that are constant or never read. Most of them are in
the command FIFO, whose entry bits 19:17 are always 0.

.. list-table::
   :header-rows: 1

   * - Group
     - Plan estimate (cells)
     - Unit
     - Flops in the RTL
     - Flops in the netlist
   * - Die contexts and timers
     - 9,000
     - ``nce_die_ctx``
     - 2,568
     - 2,568
   * - Scheduler
     - 1,500
     - ``nce_sched``
     - 89
     - 89
   * - Sequencer, command and response FIFOs, PHY side
     - 5,000
     - ``nce_seq``
     - 234
     - 234
   * -
     -
     - ``nce_cmd_fifo``
     - 601
     - 545
   * -
     -
     - ``nce_rsp_fifo``
     - 190
     - 180
   * -
     -
     - ``nce_phy_if``
     - 131
     - 130
   * - Staging control, capture registers, ECC interfaces
     - 3,000
     - ``nce_rd_stage``
     - 443
     - 443
   * -
     -
     - ``nce_pg_stage``
     - 382
     - 382
   * - Command intake, queue control, completions
     - 3,000
     - ``nce_cmd_in``
     - 66
     - 66
   * -
     -
     - ``nce_desc_queue``
     - 284
     - 284
   * -
     -
     - ``nce_cpl``
     - 566
     - 566
   * - APB bridge, registers and counters
     - 3,000
     - ``nce_apb_bridge``
     - 172
     - 168
   * -
     -
     - ``nce_regs``
     - 433
     - 433
   * - Reset synchronizers and views
     -
     - ``nce_top``
     - 14
     - 14
   * - All units
     - 24,500
     -
     - 6,173
     - 6,102

Storage flops (descriptor caches, FIFO words, capture registers) have no reset, and synthesis ties
their reset pins off. Control flops are all reset.

Verification
============

A transaction-level reference model predicts, for any descriptor stream, each die's bus
operations in order, the completions and the data read back. It follows the ordering rules of the
interface document, including the free order of an urgent read against queued operations.

The scheduling and suspend protocol is checked in Murphi before the scheduler RTL. One model covers
the messages between scheduler, sequencer and dies, and one the pick pipeline cycle by cycle, both
at two dies on one chip enable and two queue entries. They include an urgent read against a poll
in flight, a suspend that meets the end of its operation, a program against the other LUN's read,
an urgent read during a program's data-in, a full queue, and a reset of one domain. ``make model``
runs them outside CI, and both pass. The model check document gives what they leave out and the
decisions that they forced, which this document and the interface document have taken over. Their
one counterexample, a program's 80h beside the other LUN's suspended program, is in the design
review with its fix.

The self-checking testbench is written from this document and the interface document by a
different author from the RTL. Its NAND model flags a command to a busy LUN other than status,
reset or suspend, returns status until 00h or 06h-E0h, checks each sequence, and clears the page
registers of idle LUNs on 80h. It also has a PHY model at 50 MHz, encoder and decoder models, a
command source and an APB master. Each run must pass on the RTL, the IHP netlist and the sky130
netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``workload``
     - Reads and programs over all dies, no urgent reads. Prints ``FIGURE page_cycles N`` (goal
       1,080) and ``FIGURE bus_page_cycles N`` (goal 4,320), and gives the activity for power.
   * - ``urgent``
     - Urgent reads against programs and erases, with queued programs on the urgent die, a poll in
       flight, a suspend at the end of a failing program, and urgent reads during data-in. Prints
       ``FIGURE suspend_cycles N`` (goal 6) from ``SUSPEND_LATENCY``.
   * - ``multiplane``
     - Pairs of each operation, and unequal pages that must issue singly
   * - ``backpressure``
     - Decoder credits withheld and returned late, encoder stalls
   * - ``core_reset``, ``phy_reset``, ``apb_reset``
     - Each reset alone in mid-traffic (``phy_rst_n`` in a data-in and in a data-out), then an
       access in the first cycle after it ends, with all credits back afterwards
   * - ``registers``
     - Reset values, each register, unlisted addresses, a write meeting a count
   * - ``reject``
     - Each rejection cause, 16 outstanding per die accepted, urgent reads to other dies behind a
       full queue
   * - ``lun``
     - Programs against a read in progress and against unread page data on the other LUN

Synthesis also runs at ``NUM_DIES`` 8 and 32. The project's scripts cover a scan shift simulation
through each chain, a four-state simulation in which no control output is unknown after reset, the
floorplan checks (utilization, keep-outs, pin sides, macro orientation, chains, routing layers),
and the sky130 reference (no unmapped cells). Skew at the port registers is judged by the sign-off
run's clock check.

RTL freeze
==========

The RTL is frozen as it stands after commit 263a6b3, the last change under ``rtl/``, on which the
block gave SIGNOFF PASS (run 10). The outline that 53% starting utilization gives from its
synthesis is final with it: a die of 3,275.52 x 824.04 um (2.699 mm2) and a core of 3,265.92 x
816.48 um. From here on an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit, and a change asked for as an ECO is made on the routed database, with
any RTL or test change as a patch under ``eco/``.

The 32-die derivative
=====================

Release 1.3 is release 1.1 built at ``NUM_DIES`` = 32 with ``QUEUE_DEPTH`` = 16, as the levels
``nce_d32`` and ``nce_sky130_d32``. Clocks, modes, port budgets, the timer tick and its reset values
are release 1.1's, and the workload and urgent goals hold with all 32 dies mapped. The interface
document (section "The 32-die derivative") gives the ports and registers that change. The
derivative has an outline of its own, and the sizes and margins that change are derived below.

Queue
-----

Thirty-two dies of 16 entries need 512 descriptors of 64 bits. As in release 1.1 the low and high
descriptor words lie side by side in two 32-bit macros, now two
``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um) in place of the 256x32 pair, and two
``sky130_sram_2kbyte_1rw1r_32x512_8`` on sky130. The address is the die number (5 bits) above the
queue pointer (4 bits), so die ``d`` owns entries 16d to 16d + 15. The SRAM wrapper picks its
macro from the entry count, and builds at 8 and 16 dies keep the 256x32 pair. Release 1.1's RTL
at 32 dies splits 256 entries into 8 a die, and the larger memory keeps the guarantee of 16
outstanding a die that firmware has at 16 dies. The block now holds six 512x32 macros, of which
the four staging macros are unchanged.

Cells
-----

===========================  ====================  ============================  ==========
Synthesis                    Release 1.1, 16 dies  Release 1.1's RTL at 32 dies  Derivative
===========================  ====================  ============================  ==========
IHP cells, macros included   32,350                53,521                        54,302
Flops                        6,102                 9,006                         9,122
sky130 cells                 23,910                                              41,309
Unmapped cells               0                     0 (IHP only)                  0
===========================  ====================  ============================  ==========

The derivative has 116 flops more than release 1.1's RTL at 32 dies. Each die's write pointer,
read pointer and count gain a bit (96), the two die ports take 10, and the program staging
buffer keeps a die beside each of its two queued requests (10).

The plan estimates about 71,000 placed IHP cells, 1.3 times the netlist, to allow for the clock
tree, a tie cell for each macro input, hold cells and repair. Release 1.1 has 39,573 placed cells
without fill. The locked ceiling of 142,000 cells is twice the estimate, as 64,000 was for release
1.1, and sign-off's size check stops at 1.5 times that, 213,000. The sky130 reference has a ceiling
of 80,000 cells.

Outline and macro rows
----------------------

The outline follows release 1.0's rule. The core area is the cells, with every flop at the area of
its scan twin, plus the six macros, over 0.53. The core is a 4:1 strip of whole rows (3.78 um) and
whole sites (0.48 um), with margins of 4.80 um east and west and 3.78 um north and south, so that
the tracks start at the die corner as before. The floorplan stage gives:

============  ======================================================================
Item          Value
============  ======================================================================
Cells         54,296 (the netlist less its six macros), of which 9,122 flops,
              995,391 um2 with every flop at scan size
Macros        6 x 685.49 x 219.77 um = 903,901 um2
Core area     (995,391 + 903,901) / 0.53 = 3,583,569 um2
Core height   sqrt(3,583,569 / 4) = 946.5 um, 250 rows = 945.00 um
Core width    4 x 945.00 um = 3,780.00 um, 7,875 sites
Utilization   53.2% (the rows round the core down to 3,572,100 um2)
Die           3,789.60 x 952.56 um = 3.610 mm2
============  ======================================================================

The plan's estimate was about 3,790 x 953 um, and the die keeps 5% below its limit of 3.80 mm2.
It is 34% larger than release 1.1's 2.699 mm2. The north row holds the two program staging
macros as before. The south row now holds four 685.49 um macros, the read staging pair and then
the queue pair, 20 um apart, and ends at x = 2,807.09 um, which leaves 978 um at the east end. The
west channel between the rows is 505.46 um high, against 376.94 um in release 1.1.

Pins
----

The pins are counted from the port list of ``nce_top`` at 32 dies and stand on release 1.1's
edges in its order.

=====  ==============================================================  ===========  ==========
Edge   Ports                                                           Release 1.1  Derivative
=====  ==============================================================  ===========  ==========
North  ``cmd_`` and ``cpl_``                                           100          100
North  ECC encoder, ``ecc_enc_req_die`` added                          77           82
North  ECC decoder, ``ecc_dec_die`` added                              75           80
North  ``core_clk``, ``core_rst_n``                                    2            2
West   ``phy_`` with ``phy_clk`` and ``phy_rst_n``, 16 chip enables    47           55
East   ``apb_`` with ``apb_clk`` and ``apb_rst_n``                     83           83
East   ``test_mode``, ``scan_en``, 10 ``scan_in``, 10 ``scan_out``     22           22
South  None                                                            0            0
All                                                                    406          424
=====  ==============================================================  ===========  ==========

The north edge grows from 254 to 264 pins and the west edge from 47 to 55. The 162 ECC pins at
2.4 um take 389 um from the end of the program staging row (1,405.92 to 1,792.32 um), so the
middle of the north edge (1,894.80 um) now falls among the command pins, and ``core_clk`` sits at
1,895.52 um. The 55 PHY pins at 2.52 um take 139 um of the west channel.

Scan chains
-----------

``nce_top`` keeps ``SCAN_CHAINS`` = 10. The layout's stitch stage finds 8,350 ``core_clk`` flops,
682 ``phy_clk`` flops and 90 ``apb_clk`` flops, 9,122 in all. Each domain gets one chain, and each
further chain goes to the domain whose longest chain is then the longest, so the core domain takes
eight. Its 8,350 flops give six chains of 1,044 and two of 1,043, and the PHY and APB chains keep
682 and 90. The longest chain is now a core chain, where release 1.1's was the PHY chain of 674. No
chain crosses a domain, so 1,044 is the shortest longest chain that 10 chains allow. A load takes
1,044 cycles of the 40 ns shift clock, 41.8 us. The bug fixes of releases 1.3.1 and 1.3.2 add one
``core_clk`` flop and five ``phy_clk`` flops (8,351, 687 and 90, 9,128 in all), so the core chains
are seven of 1,044 and one of 1,043, and the longest chain stays at 1,044.

Timing margins
--------------

The queue is read on ``core_clk`` like the read staging buffer, and its 512x32 macros give DOUT
later than the 256x32 pair. The slow Liberty gives 6.56 ns from the clock against 5.25 ns, and
the setup of the scan capture flop is about 0.35 ns at the slow corner.

=================================  ================  ==================
Queue read path (ns)               256x32, 16 dies   512x32, derivative
=================================  ================  ==================
Period                             8.695             8.695
Setup uncertainty                  0.261             0.261
Clock to DOUT, slow Liberty        5.25              6.56
Derate, 5% of DOUT                 0.263             0.328
Setup of the capture flop          0.35              0.35
Left for wire and clock skew       2.571             1.196
=================================  ================  ==================

Without the derate 1.524 ns is left. With a slow clock edge and a full load the macro takes up to
6.86 ns, and about 0.9 ns is left. The queue's capture registers must therefore sit at the macro
pins, as the read staging buffer's already do. Their next stage, into the 32 die contexts, has the
whole cycle.

The pick loop runs from the flag registers through the round-robin finds and the class select into
the chosen context and the round-robin registers. At 32 dies each of its prefix and OR trees is
five levels deep against four, which costs about 0.2 ns a level at the slow corner. By synthesis's
estimate of the layout the loop is the worst ``core_clk`` path of the derivative, from a context's
first-codeword flag to the scheduler's continuation pointer, with 23 ps to spare. The contexts and
the scheduler must therefore stay together in placement, as in release 1.1. The new die ports
leave from registers at the edge like their tags, and the port budgets are unchanged.

Power grid
----------

The TopMetal1 straps keep release 1.1's pitch of 75.6 um and are fed from the chip's TopMetal2 at
most 160 um apart. The 3,780 um core takes 50 pairs of straps. With feed points that close, the
drop follows the current drawn per unit of area more than the block's size. The derivative's
cells cover 27.9% of its core (995,391 of 3,572,100 um2), against 23.4% in release 1.1 (624,524 of
2,666,558 um2), so release 1.1's drop of 0.043% scales by 1.19 to about 0.05%. That is a tenth of
the 0.5% that the block keeps of the 3% on each rail. Sign-off's IR-drop analysis checks the
figure on the derivative's own layout.

The single-port queue derivative
================================

Release 1.7 is release 1.6's function with the descriptor queue in one single-port macro, as the
levels ``nce_q1p`` and ``nce_sky130_q1p``. The queue is written and read on ``core_clk`` alone, so
one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um, 93,181 um2) takes the place of the
two 256x32 two-port macros (192,533 um2), and the outline is sized anew from the synthesis. Ports,
registers, clocks, modes, port budgets and the power goal are release 1.6's, and the interface
document holds unchanged.

Queue port
----------

The intake writes a descriptor in the cycle after it is taken, as in release 1.6, and the write
always has the port. So ``cmd_ready``, the skid register and the cycle of every queue write are
release 1.6's. A prefetch reads the macro only in a cycle with no write. A full queue rejects
without a write, so the first die in line waits at most for one run of accepted writes, 256
cycles. A die behind it also waits on the fixed priority of the prefetch choice, as in release
1.6, where a run of writes to lower dies that are served from the flops below can hold it for
longer.

Release 1.6 read a die's first entries while a run of writes to that die went on, so that the
context's two head slots filled during the run and the queue itself filled after them. With the
writes first, a run of 19 descriptors to one die at 16 dies would fill the 16 queue entries before
either head slot, and the 17th descriptor would be rejected where release 1.6 took 18. The bench's
reject run holds the block to 18, two more than the guarantee. The queue therefore keeps its last
three writes, with their addresses, in flops. A prefetch whose entry was written in one of the
last three cycles takes its data from there and goes ahead in a write cycle, exactly when release
1.6 would have read the macro. Three cycles cover a die's second read in a run, which follows its
first read by three cycles because a die with a read in flight waits. Any other prefetch that
meets a write waits.

===============================  =======================  ===============================
Prefetch in a cycle with         Release 1.6              Release 1.7
===============================  =======================  ===============================
no queue write                   macro, port B            macro
a queue write, entry written     macro, port B            last-writes flops, same cycle
in the last three cycles
a queue write, older entry       macro, port B            waits for a cycle with no write
===============================  =======================  ===============================

The data of a prefetch from the flops passes two registers so that it reaches the context in the
same cycle as the macro's would. The queue holds 256 entries at every die count, 256 / NUM_DIES a
die, as in release 1.6. The wrapper ``nce_sram_1p_256x64`` has the two-port wrappers' boundary:
read data valid in the cycle after the read and held until the next read. On IHP it drives one
macro with MEN low while ``test_mode`` is 1, the BIST pins and bit mask tied off and DLY tied to 1.
On sky130 it drives two ``sky130_sram_1kbyte_1rw1r_32x256_8`` on their read-write port, with the
read-only port tied off. A read and a write in one cycle are never issued, and the wrapper reports
one as a simulation error.

Against release 1.6 a prefetch can now come later, so a pick, and the order of work across dies,
can move. Each die's bus operations, pairs, completions and data must still be release 1.6's, and
the testbench document gives the comparison that holds them to it.

Outline
-------

The outline follows release 1.0's rule, as the integration notes show step by step. The cells of
the synthesis, with every flop at scan size, and the five macros give 209 rows and a die of
3,169.92 x 797.58 um (2,528,265 um2). The plan's figure of 3,139 x 790 um rested on release 1.6's
607,500 um2 of cells. The last-writes flops and the muxes in front of the port add about 13,000
um2 and the 209th row. The locked ceiling of 2,530,000 um2 allows 209 rows, up to about 633,700
um2 of cells.

The floorplan keeps release 1.6's rows. The program staging pair stands on the north edge from the
west, the read staging pair on the south edge from the west, and the queue macro on the south
edge east of them, turned MX so that its pins face north, under the contexts and the scheduler.
The west channel between the staging rows is 350.48 um high (core height 790.02 um less two
staging macros of 219.77 um), 26.46 um less than release 1.1's 376.94 um. The queue macro frees
620 um of the south edge, which holds rows.

Timing margins
--------------

=================================  ================  ====================
Queue read path (ns)               256x32, 16 dies   1P 256x64, 16 dies
=================================  ================  ====================
Period                             8.695             8.695
Setup uncertainty                  0.261             0.261
Clock to DOUT, slow Liberty        5.25              5.15
Derate, 5% of DOUT                 0.263             0.258
Setup of the capture flop          0.35              0.35
Left for wire and clock skew       2.571             2.676
=================================  ================  ====================

The read address now passes a two-way mux behind the write select, and the write address and data
pass the same mux. The pick loop does not read the macro.

Power grid
----------

The TopMetal1 straps keep release 1.1's pitch of 75.6 um, 2.2 um wide, with the first strap a
quarter pitch in from the west core edge, and the chip's TopMetal2 stripes feed them every 160 um.
The 3,160 um core takes 42 pairs. With feed points that close the drop follows the current drawn
per unit of area. Release 1.6 drew 8.65 mW over a core of 2,666,558 um2 with 0.031% of drop, and
release 1.7 draws about the same power over 2,496,693 um2, so the drop scales by 1.07 to about
0.033%, a fifteenth of the 0.5% that the block keeps. The feed points are written from the final
DEF into the level's own feeds file, and sign-off's IR-drop analysis checks the figure.
