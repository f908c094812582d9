==========================
NAND channel engine: units
==========================

This document fixes the units of the RTL and the signals between them. What is seen at the ports
is in the interface document (ports and registers); this one is for the RTL and its reviewers.
Every unit named below is one module in one file under ``rtl/``, and the kit wrappers are under
``rtl/ihp/`` and ``rtl/sky130/`` with the same module names.

Resets and crossings
====================

Each domain has one reset synchronizer (``nce_reset_sync``) that asserts asynchronously from its
raw reset and releases after two flops of its own clock. ``test_mode`` bypasses it. Its output,
``core_rst_sync_n``, ``phy_rst_sync_n`` or ``apb_rst_sync_n``, resets every flop of that domain.

A domain never lets a foreign reset clear its flops asynchronously. Instead it watches the other
domain's synchronized reset through a two-flop ``nce_sync`` of its own (reset value 0, meaning "in
reset"), and uses that view as a synchronous flush of its half of each crossing and to block its
strobes into the crossing. The views are:

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Meaning when 0
   * - ``phy_up_core``
     - core
     - The PHY side is in reset
   * - ``apb_up_core``
     - core
     - The APB side is in reset
   * - ``core_up_phy``
     - phy
     - The core side is in reset
   * - ``core_up_apb``
     - apb
     - The core side is in reset

Gray pointers and handshake toggles cross through three-flop synchronizers (``nce_sync`` with
``STAGES`` = 3), one more than the reset views. A foreign reset clears the foreign pointer at once,
and the cleared value is a jump of several bits rather than a Gray step. The extra stage makes the
view arrive no later than the cleared pointer in the usual case, but either first stage can resolve
a cycle late, so the two can arrive in the same cycle. The live half therefore ignores the foreign
pointer or toggle in every cycle in which its view shows the other side in reset, and never
compares a cleared pointer against a live one.

The flush holds for as long as the view shows the other side in reset, and both halves of the
crossing restart from zero. Because a raw reset lasts at least 200 ns, the live side has flushed
before the other side leaves reset.

Wrappers
========

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Behaviour
   * - ``nce_sync``
     - ``clk, rst_n, d[WIDTH-1:0], q[WIDTH-1:0]``; parameters ``WIDTH`` = 1, ``STAGES`` = 2
     - ``STAGES`` flops in series, reset to 0. The first stage feeds only the second.
   * - ``nce_reset_sync``
     - ``clk, rst_n_in, test_mode, rst_n_out``
     - Asynchronous assert, release after two flops; ``rst_n_out`` = ``rst_n_in`` while ``test_mode`` is 1
   * - ``nce_clock_gate``
     - ``clk, enable, test_enable, gated_clk``
     - Integrated clock gate (IHP ``sg13g2_slgcp_1``, sky130 ``sky130_fd_sc_hd__sdlclkp_1``); ``test_enable`` is ``scan_en``,
       except on the SRAM wrappers' capture registers, where it is ``test_mode``
   * - ``nce_sram_2p_256x32``
     - ``wr_clk, wr_en, wr_addr[7:0], wr_data[31:0], rd_clk, rd_en, rd_addr[7:0], rd_data[31:0], test_mode``
     - Write on ``wr_clk``. With ``rd_en`` high in cycle t, ``rd_data`` is valid from cycle t + 2 and holds until the next read's data. ``test_mode`` forces both enables off.
   * - ``nce_sram_2p_512x32``
     - the same with 9-bit addresses
     - the same
   * - ``nce_sram_1p_256x64`` (release 1.7)
     - ``clk, wr_en, wr_addr[7:0], wr_data[63:0], rd_en, rd_addr[7:0], rd_data[63:0], test_mode``
     - One port on ``clk``. The write is done when both enables are high, the read then is lost
       and the simulation reports an error. Otherwise as ``nce_sram_2p_256x32``

The SRAM wrappers capture the macro's read data in a register of their own, enabled by the read of
the cycle before, with no logic in front of it. The macro samples ``rd_en`` at the end of cycle t and
drives DOUT late in cycle t + 1 (6.6 ns after the clock on IHP's slow corner), so the capture
register loads at the end of cycle t + 1. On IHP the macro registers DOUT itself, and on
sky130 it gives DOUT after the falling edge, so the capture register gives both kits the same
boundary. A read and a write of one address in the same cycle are never issued. The IHP wrapper
ties the macro's BIST inputs off, its bit masks to all ones and ``A_DLY``/``B_DLY`` to 1.

Release 1.7's single-port wrapper keeps that boundary. On IHP it drives one
``RM_IHPSG13_1P_256x64_c2_bm_bist`` with the address taken from the write when ``wr_en`` is high
and MEN low while ``test_mode`` is 1. On sky130 it drives two ``sky130_sram_1kbyte_1rw1r_32x256_8``
side by side on their read-write port, with the read-only port's select held high.

Release 1.3 adds ``nce_sram_2p_x32``, whose parameter ``ENTRIES`` (256 or 512) selects the wrapper
of that size. Elaboration stops on any other value. The descriptor queue uses it for its two
memories of ``NUM_DIES`` x ``QUEUE_DEPTH`` entries, addressed by the die number above the queue
pointer.

Storage flops (descriptor caches, FIFO words, staging capture registers) have no reset, so
synthesis ties their reset pins off. Every control flop is reset.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``nce_top``
     - all
     - Ports, reset synchronizers and reset views, unit instances
   * - ``nce_cmd_in``
     - core
     - Skid buffer on the command port, descriptor checks, rejections, queue writes, urgent slot writes
   * - ``nce_desc_queue``
     - core
     - Per-die circular queues of ``QUEUE_DEPTH`` entries in two 256x32 macros (512x32 at 32 dies
       in release 1.3, one single-port 256x64 macro in release 1.7, with its last three writes in
       flops), head prefetch into the die contexts
   * - ``nce_die_ctx``
     - core
     - Die context array in flops, one clock gate per entry
   * - ``nce_sched``
     - core
     - The one-cycle pick over all die contexts
   * - ``nce_seq``
     - core
     - Expands picks into command FIFO entries, reads status responses, drives context updates
   * - ``nce_cpl``
     - core
     - Completion FIFO (16 entries) and the completion port, counter strobes
   * - ``nce_cmd_fifo``
     - core to phy
     - 16-entry asynchronous FIFO of 32-bit command entries, flops, Gray pointers
   * - ``nce_rsp_fifo``
     - phy to core
     - 8-entry asynchronous FIFO of 16-bit response entries, flops, Gray pointers
   * - ``nce_phy_if``
     - phy
     - Executes command entries as bus cycles, routes returned words
   * - ``nce_rd_stage``
     - phy write, core read
     - Read staging buffer, decoder port, decoder credits
   * - ``nce_pg_stage``
     - core write, phy read
     - Program staging buffer, encoder port
   * - ``nce_apb_bridge``
     - apb to core
     - APB3 slave, toggle handshake into the core
   * - ``nce_regs``
     - core
     - Register file and counters

Clock gates of release 1.6
--------------------------

Release 1.6 puts registers that hold their value in most cycles behind clock gates of their own.
Each gate's enable is the load condition that the register had in release 1.5, and the register
now loads unconditionally on the gated clock. Every gate is an ``nce_clock_gate`` with ``scan_en``
as its test enable. Each of these gates is also enabled while its domain's synchronized reset is
asserted, because a simulation started from zeros may see no falling edge of that reset and would
then never load the reset values. The gates of ``nce_sched`` and ``nce_seq`` take their enables
from the pick and the sequencer, and their timing is judged on a built clock tree. The flop counts
are for 16 dies.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Enable
     - Registers behind it
     - Flops
   * - ``nce_regs``
     - ``u_ctrl_gate``
     - Write to ``CTRL``
     - ``cfg_enable``, ``cfg_pair``
     - 2
   * - ``nce_regs``
     - ``u_t_read_gate``, ``u_t_prog_gate``, ``u_t_erase_gate``, ``u_t_suspend_gate``, ``u_t_poll_gate``
     - Write to the timing register's own address
     - ``cfg_t_read``, ``cfg_t_prog``, ``cfg_t_erase``, ``cfg_t_suspend``, ``cfg_t_poll``, one each
     - 12 each
   * - ``nce_regs``
     - ``u_t_whr_gate``, ``u_t_ccs_gate``, ``u_t_adl_gate``
     - Write to the timing register's own address
     - ``cfg_t_whr``, ``cfg_t_ccs``, ``cfg_t_adl``, one each
     - 8 each
   * - ``nce_regs``
     - ``u_ops_gate``
     - Write to ``SUSPEND_OPS``
     - ``cfg_suspend_op``, ``cfg_resume_op``, ``cfg_suspend_bit``
     - 19
   * - ``nce_regs``
     - ``g_die[d].u_map_gate``, one per die
     - Accepted die map write (``map_write``) to die d
     - ``cfg_die_ce``, ``cfg_die_lun`` and ``cfg_die_mapped`` of die d
     - 6 each
   * - ``nce_regs``
     - ``u_reads_gate``, ``u_programs_gate``, ``u_erases_gate``, ``u_suspends_gate``, ``u_fails_gate``,
       ``u_aborts_gate``, ``u_rejects_gate``
     - Write to the counter's address, or its count strobe from ``nce_cpl`` (``count_suspend`` from
       ``nce_seq``)
     - One counter each, loaded with the written value or incremented
     - 32 each
   * - ``nce_regs``
     - ``u_latency_gate``
     - ``suspend_latency_valid``
     - ``last_suspend_latency``
     - 8
   * - ``nce_apb_bridge``
     - ``u_request_gate``
     - ``pending & ~core_flush``
     - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 45
   * - ``nce_apb_bridge``
     - ``u_prdata_gate`` (``apb_clk``)
     - ``refuse | answer``
     - ``apb_prdata``, cleared on a refusal
     - 32
   * - ``nce_sched``
     - ``g_class[c].u_gate``, one per class
     - ``pick_fire`` with class c in use
     - Round robin point of class c (``after_urgent`` to ``after_write``)
     - 16 each
   * - ``nce_sched``
     - ``u_pick_gate``
     - ``pick_fire``
     - ``pick_die``, ``pick_action``
     - 8
   * - ``nce_seq``
     - ``u_snapshot_gate``
     - Start of any sequence (``start_pick`` or ``start_program``)
     - ``target_die``, ``target_ce``, ``target_lun``, ``target_pair``, ``row_first``, ``row_second``
     - 51
   * - ``nce_seq``
     - ``u_pick_gate``
     - ``start_pick`` with an action other than a program
     - ``target_column``, ``codeword_tag``, ``codeword_last``, ``operation_end``, ``resume_after``
     - 27
   * - ``nce_seq``
     - ``u_mask_gate``
     - ``dout_write``
     - ``hold_mask``
     - 16
   * - ``nce_seq``
     - ``u_program_gate``
     - ``start_pick`` with a program
     - ``program_die``, ``request_tag1``
     - 13
   * - ``nce_seq``
     - ``u_request_gate``
     - Program pick, or a request taken by the program staging buffer
     - ``request_tag0``
     - 8
   * - ``nce_seq``
     - ``u_latency_gate``
     - Suspend opcode written into the command FIFO
     - ``suspend_latency``
     - 8
   * - ``nce_seq``
     - ``u_completion_gate``
     - ``completion_state`` = ``C_READ``
     - ``completion_pair``, ``completion_first``, ``completion_second``
     - 65

At 16 dies these are 49 gates in front of 786 flops, of which 754 run on ``core_clk`` and 32 on
``apb_clk``. The ``core_clk`` flops of ``nce_die_ctx``'s scheduler flags, the reset views, the
synchronizers and the pointers stay on the free-running clock.

Command FIFO entry
------------------

``nce_seq`` writes 32-bit entries, and ``nce_phy_if`` turns each into one or more bus cycles in
order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:29
     - ``kind``
     - 0 ``CMD``, 1 ``ADDR``, 2 ``WAIT``, 3 ``DIN``, 4 ``DOUT``, 5 ``STAT``, 6 ``IDLE``, 7 reserved
   * - 28:25
     - ``ce``
     - Chip enable index
   * - 24:20
     - ``die``
     - Die that a response names
   * - 16
     - ``notify``
     - Push a ``DONE`` response for ``die`` once the entry is done
   * - 15:0
     - ``value``
     - ``CMD``, ``ADDR``: the byte in 7:0. ``WAIT``: idle cycles. ``DIN``, ``DOUT``: word count.

``CMD`` and ``ADDR`` drive one cycle. ``WAIT`` leaves ``phy_cyc_valid`` low for ``value`` cycles
with the chip enable held. ``DIN`` drives ``value`` data-in cycles with words from the program
staging buffer, and idles while no word is there. ``DOUT`` drives ``value`` data-out cycles whose
returned words go to the read staging buffer. A ``WAIT``, ``DIN`` or ``DOUT`` with ``value`` 0
drives no bus cycle. ``STAT`` drives one data-out cycle whose returned byte goes back as a
``STATUS`` response for ``die``. ``IDLE`` raises every chip enable. The chip enable of ``ce`` is low
from a ``CMD`` until the next ``IDLE`` or an entry with another ``ce``. ``nce_phy_if`` registers
``phy_dq_in``, so a returned word reaches the read staging buffer two ``phy_clk`` cycles after it
arrives at the port.

``nce_phy_if`` counts the data-out cycles that the PHY has taken and not yet answered, and drives
no further data-out cycle while 12 are outstanding. The count runs on through a flush. In
releases 1.3.2, 1.6.2 and 1.7.2, the words still owed when the flush ends are kept in a second
count and dropped as they come back, data and status alike, so that no word of a cycle taken
before a core reset reaches the read staging buffer or the response FIFO.

``nce_seq`` sets ``notify`` on 30h, 10h and D0h, on the last FFh of the reset sequence, and on the
last address byte of a suspend and of a resume, never on a ``DOUT``. The ``DONE`` response goes up
at the handshake of the entry's last bus cycle, or when a ``WAIT`` or ``IDLE`` entry completes.
``nce_seq`` writes an ``IDLE`` entry whenever it has nothing else to write, no read holds the bus and
its last entry was not ``IDLE``.

Response FIFO entry
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:14
     - ``kind``
     - 0 ``STATUS``, 1 ``DONE``
   * - 12:8
     - ``die``
     - The entry's die
   * - 7:0
     - ``status``
     - The status byte (``STATUS``)

``DONE`` tells the sequencer that an entry with ``notify`` has gone out on the bus, so that the
die's timer starts from there. The ``DONE`` of the last FFh starts the ``T_POLL`` wait of every die
in the reset sequence.

Sequencer to staging buffers
----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``cw_credit_ok``
     - ``nce_rd_stage``
     - A decoder credit is free. From releases 1.3.1, 1.6.1 and 1.7.1 on ``nce_seq`` also reads it,
       with ``ecc_dec_credit`` and its own copy of the stage's ``credit_in``, and keeps a read's
       bus hold while any of the three is high, since a returned credit takes two cycles to
       reach the count.
   * - ``cw_space_ok``
     - ``nce_rd_stage``
     - The read staging buffer has 135 beats not yet reserved
   * - ``cw_issue``, ``cw_tag[7:0]``, ``cw_die[4:0]``, ``cw_last``
     - ``nce_seq``
     - A codeword's data-out is issued: take a credit, reserve 135 beats, queue the codeword's tag. ``cw_last`` marks a page's eighth codeword.
   * - ``page_drained``, ``page_drained_die[4:0]``
     - ``nce_rd_stage``
     - The eighth codeword of a page has left on the decoder port
   * - ``pg_req_valid``, ``pg_req_tag[7:0]``, ``pg_req_ready``
     - ``nce_seq``
     - Ask the encoder for a page (queue of two requests). In release 1.3 ``pg_req_die[4:0]``
       goes with the tag and leaves on ``ecc_enc_req_die``.
   * - ``pg_ready``
     - ``nce_pg_stage``
     - The oldest requested page not yet started on the bus has a codeword or more buffered
   * - ``pg_start``
     - ``nce_seq``
     - That page's ``DIN`` entry has been written

Register file to the rest
-------------------------

``nce_apb_bridge`` gives the core side a one-cycle ``reg_req`` with ``reg_write``,
``reg_addr[11:0]`` and ``reg_wdata[31:0]`` held behind it, and ``nce_regs`` answers in the same
cycle with ``reg_rdata[31:0]`` and ``reg_error``. ``nce_regs`` drives the configuration as flat
signals: ``cfg_enable``, ``cfg_pair``, ``cfg_t_read``, ``cfg_t_prog``, ``cfg_t_erase``,
``cfg_t_suspend``, ``cfg_t_poll`` (12 bits each), ``cfg_t_whr``, ``cfg_t_ccs``, ``cfg_t_adl`` (8
bits), ``cfg_suspend_op``, ``cfg_resume_op`` (8 bits), ``cfg_suspend_bit`` (3 bits),
``cfg_die_ce`` (4 bits a die), ``cfg_die_lun`` and ``cfg_die_mapped`` (one bit a die). It takes
one-cycle strobes ``count_read``, ``count_program``, ``count_erase``, ``count_suspend``,
``count_fail``, ``count_abort``, ``count_reject``, and ``suspend_latency_valid`` with
``suspend_latency[7:0]``, and the status inputs ``init_done`` and ``phy_up_core``.
