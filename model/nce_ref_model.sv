`timescale 1ns/1ps

// Transaction-level reference model of the NAND channel engine. It follows every descriptor from
// the command port to its completion and predicts each die's bus operations in order from the
// scheduling and ordering rules, with the page contents that the reads return. Where the rules
// leave an outcome to timing (a full queue, a race with a pick, a PHY reset), it accepts each
// allowed outcome and nothing else.
package nce_ref_pkg;

  // NCE_NUM_DIES is given only by the build of the other sizes.
`ifdef NCE_NUM_DIES
  localparam int NUM_DIES = `NCE_NUM_DIES;
`else
  localparam int NUM_DIES = 16;
`endif
  localparam int NUM_TARGETS = NUM_DIES / 2;
  localparam int QUEUE_GUARANTEE = 256 / NUM_DIES;
  localparam int PAGE_WORDS = 4320;
  localparam int PAGE_BEATS = 1080;
  localparam int CODEWORDS = 8;
  localparam int CODEWORD_WORDS = 540;
  localparam int CODEWORD_BEATS = 135;

  localparam int OP_READ = 0;
  localparam int OP_PROGRAM = 1;
  localparam int OP_ERASE = 2;
  localparam int OP_RESERVED = 3;

  localparam int CODE_OK = 0;
  localparam int CODE_FAIL = 1;
  localparam int CODE_ABORTED = 2;
  localparam int CODE_REJECTED = 3;

  // suspend progress of a die
  localparam int SUSPEND_NONE = 0;
  localparam int SUSPEND_SENT = 1;
  localparam int SUSPEND_DONE = 2;
  localparam int SUSPEND_LATE = 3;

  typedef enum int {BUS_READ, BUS_PROGRAM, BUS_ERASE, BUS_SUSPEND, BUS_RESUME, BUS_RESET} bus_kind_e;
  typedef enum int {PAGE_PATTERN, PAGE_ERASED, PAGE_WRITTEN, PAGE_UNKNOWN} page_kind_e;

  typedef struct {
    page_kind_e kind;
    bit [31:0] seed = 0;
  } page_t;

  // One operation as decoded from the bus. Rows are the 20-bit row without the LUN bit, in bus
  // order, so row0 is plane 0 of a two-plane form.
  typedef struct {
    bus_kind_e kind;
    int planes = 0;
    int row0 = 0;
    int row1 = 0;
    bit [31:0] seed0 = 0;
    bit [31:0] seed1 = 0;
    bit data_ok0 = 0;
    bit data_ok1 = 0;
    bit suspended = 0;
  } bus_op_t;

  // Page data. Word 0 and 1 carry the seed itself, so a model that only sees the words can tell
  // which page it is getting.
  function automatic bit [15:0] page_word(bit [31:0] seed, int index);
    bit [31:0] x = 0;
    if (index == 0) return seed[15:0];
    if (index == 1) return seed[31:16];
    x = seed ^ (32'(index) * 32'h9E37_79B1);
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA77;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE3D;
    x = x ^ (x >> 16);
    return x[15:0];
  endfunction

  function automatic bit [15:0] content_word(page_t page, int index);
    if (page.kind == PAGE_ERASED) return 16'hFFFF;
    return page_word(page.seed, index);
  endfunction

  // Physical page key: chip enable, LUN and row.
  function automatic int page_key(int ce, int lun, int row);
    return (ce << 21) | (lun << 20) | (row & 32'h000F_FFFF);
  endfunction

  // Never-written pages read a pattern from their address. Written seeds keep bit 31 clear.
  function automatic bit [31:0] pattern_seed(int key);
    return 32'h8000_0000 | 32'(key);
  endfunction

  // A string literal in ?: takes the width of the longer one, so choices go through this.
  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_READ: return "read";
      OP_PROGRAM: return "program";
      OP_ERASE: return "erase";
      default: return "reserved";
    endcase
  endfunction

  function automatic string bus_name(bus_kind_e kind);
    case (kind)
      BUS_READ: return "read";
      BUS_PROGRAM: return "program";
      BUS_ERASE: return "erase";
      BUS_SUSPEND: return "suspend";
      BUS_RESUME: return "resume";
      default: return "reset";
    endcase
  endfunction

  class nce_ref_desc;
    int id = 0;
    bit [63:0] raw = 0;
    bit [7:0] tag = 0;
    int op = 0;
    bit urgent = 0;
    int die = 0;
    int block = 0;
    int plane = 0;
    int page = 0;
    int row = 0;

    bit must_reject = 0;
    bit may_reject = 0;
    bit taken_blocked = 0;

    bit enc_requested = 0;
    bit [31:0] seed = 0;

    bit issued = 0;
    bit bus_done = 0;
    bit failed = 0;
    bit status_seen = 0;
    bit [7:0] last_status = 0;
    bit [7:0] statuses[$];

    bit abort_must = 0;
    bit abort_may = 0;
    bit done_at_abort = 0;

    nce_ref_desc partner;
    int location = 0;
    page_t content;
    int cw_bus = 0;
    int cw_delivered = 0;
    longint delivered_cycles = 0;

    function new();
      content.kind = PAGE_UNKNOWN;
      content.seed = 0;
      partner = null;
    endfunction

    function string text();
      return $sformatf("tag %02h die %0d %s%s block %0d plane %0d page %0d", tag, die,
                       pick(urgent, "urgent ", ""), op_name(op), block, plane, page);
    endfunction
  endclass

  class nce_ref_model;

    int unsigned errors = 0;
    int unsigned max_messages = 60;

    // register shadow
    int die_ce[NUM_DIES] = '{default: 0};
    int die_lun[NUM_DIES] = '{default: 0};
    bit die_mapped[NUM_DIES] = '{default: 0};
    bit enabled = 0;
    bit pair_enable = 0;
    int suspend_bit = 0;
    bit core_reset_active = 0;

    // descriptors
    nce_ref_desc by_tag[int];
    nce_ref_desc queue_q[NUM_DIES][$];
    nce_ref_desc active_q[NUM_DIES][$];
    nce_ref_desc order_q[NUM_DIES][$];
    nce_ref_desc poll_owner[NUM_DIES][$];
    nce_ref_desc urgent_d[NUM_DIES];
    bit urgent_strict[NUM_DIES] = '{default: 0};
    bit urgent_out_done[NUM_DIES] = '{default: 0};
    int suspend_state[NUM_DIES] = '{default: 0};
    bit need_reset[NUM_DIES] = '{default: 0};
    bit init_polled[NUM_DIES] = '{default: 0};
    int next_id = 0;

    // page store
    page_t pages[int];
    page_kind_e blocks[int];

    // statistics and the engine's counters as predicted
    int unsigned taken_count = 0;
    int unsigned completed_count = 0;
    int unsigned dropped_count = 0;
    int unsigned code_count[4] = '{default: 0};
    int unsigned pairs_seen = 0;
    int unsigned unchecked_reads = 0;
    int unsigned stale_ops = 0;
    longint worst_page_cycles = 0;
    int unsigned pages_measured = 0;
    int unsigned counter[8] = '{default: 0};

    function new();
      defaults();
      for (int die = 0; die < NUM_DIES; die++) begin
        need_reset[die] = 1;
        urgent_d[die] = null;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_messages) $display("[%0.1f ns] ERROR model: %s", $realtime, message);
    endfunction

    // Configuration

    function void defaults();
      for (int die = 0; die < NUM_DIES; die++) begin
        die_ce[die] = die / 2;
        die_lun[die] = die % 2;
        die_mapped[die] = 1;
      end
      enabled = 0;
      pair_enable = 1;
      suspend_bit = 2;
    endfunction

    function void set_die_map(int die, int ce, int lun, bit mapped);
      die_ce[die] = ce;
      die_lun[die] = lun;
      die_mapped[die] = mapped;
    endfunction

    // A die mapped to a chip enable that the engine does not have is treated as unmapped.
    function bit usable(int die);
      return die_mapped[die] && die_ce[die] < NUM_TARGETS;
    endfunction

    function int die_of(int ce, int lun);
      for (int die = 0; die < NUM_DIES; die++) begin
        if (die_mapped[die] && die_ce[die] == ce && die_lun[die] == lun) return die;
      end
      return -1;
    endfunction

    function void set_counter(int index, int unsigned value);
      counter[index] = value;
    endfunction

    // Page store

    function page_t lookup(int key);
      page_t page;
      if (pages.exists(key)) return pages[key];
      if (blocks.exists(key >> 8)) begin
        page.kind = blocks[key >> 8];
        page.seed = 0;
        return page;
      end
      page.kind = PAGE_PATTERN;
      page.seed = pattern_seed(key);
      return page;
    endfunction

    function void write_page(int key, page_kind_e kind, bit [31:0] seed);
      page_t page;
      page.kind = kind;
      page.seed = seed;
      pages[key] = page;
    endfunction

    function void erase_block(int key, page_kind_e kind);
      for (int page = 0; page < 256; page++) begin
        pages.delete(((key >> 8) << 8) | page);
      end
      blocks[key >> 8] = kind;
    endfunction

    function void spoil(nce_ref_desc d);
      if (d.op == OP_PROGRAM) write_page(d.location, PAGE_UNKNOWN, 0);
      if (d.op == OP_ERASE) erase_block(d.location, PAGE_UNKNOWN);
    endfunction

    // Die state

    function bit init_complete();
      for (int die = 0; die < NUM_DIES; die++) begin
        if (usable(die) && (need_reset[die] || !init_polled[die])) return 0;
      end
      return 1;
    endfunction

    // True while the die surely cannot start another operation. The engine learns of a finished
    // program or erase only from a poll, which the bus shows first. A read may hand the die on
    // before its last codewords have left the bus, so a read counts as busy only early on.
    function bit die_blocked(int die);
      int reads = 0;
      int read_codewords = 0;
      if (!enabled || !init_complete()) return 1;
      if (suspend_state[die] != SUSPEND_NONE) return 1;
      foreach (active_q[die][i]) begin
        if (active_q[die][i].abort_must || active_q[die][i].bus_done) continue;
        if (active_q[die][i].op != OP_READ) return 1;
        reads++;
        read_codewords += active_q[die][i].cw_bus;
      end
      if (reads > 0 && read_codewords + 3 < CODEWORDS * reads) return 1;
      return 0;
    endfunction

    function bit pairable(nce_ref_desc a, nce_ref_desc b);
      if (a.urgent || b.urgent) return 0;
      if (a.op != b.op || a.plane == b.plane) return 0;
      return a.op == OP_ERASE || a.page == b.page;
    endfunction

    function bit same_target(int op, int row_a, int row_b);
      if (op == OP_ERASE) return (row_a >> 8) == (row_b >> 8);
      return row_a == row_b;
    endfunction

    function int outstanding();
      return by_tag.size();
    endfunction

    function int ordinary_outstanding(int die);
      return order_q[die].size();
    endfunction

    function bit urgent_busy(int die);
      return urgent_d[die] != null;
    endfunction

    function void remove_from(ref nce_ref_desc list[$], input nce_ref_desc d);
      for (int i = 0; i < list.size(); i++) begin
        if (list[i] == d) begin
          list.delete(i);
          return;
        end
      end
    endfunction

    function bit in_list(ref nce_ref_desc list[$], input nce_ref_desc d);
      foreach (list[i]) if (list[i] == d) return 1;
      return 0;
    endfunction

    // Command port

    function void taken(bit [63:0] raw);
      nce_ref_desc d = new();
      d.id = next_id++;
      d.raw = raw;
      d.tag = raw[63:56];
      d.op = raw[55:54];
      d.urgent = raw[53];
      d.die = raw[52:48];
      d.block = raw[19:9];
      d.plane = raw[8];
      d.page = raw[7:0];
      d.row = raw[19:0];
      taken_count++;

      if (by_tag.exists(d.tag)) fail($sformatf("tag %02h taken while a descriptor with it is outstanding", d.tag));
      by_tag[d.tag] = d;

      if (d.op == OP_RESERVED || (d.urgent && d.op != OP_READ) || d.die >= NUM_DIES || !usable(d.die)) begin
        d.must_reject = 1;
        return;
      end

      if (d.urgent) begin
        if (urgent_d[d.die] != null) begin
          d.must_reject = 1;
          return;
        end
        urgent_d[d.die] = d;
        urgent_out_done[d.die] = 0;
        urgent_strict[d.die] = queue_q[d.die].size() == 0 || die_blocked(d.die);
        return;
      end

      if (order_q[d.die].size() >= QUEUE_GUARANTEE) d.may_reject = 1;
      d.taken_blocked = die_blocked(d.die) || urgent_d[d.die] != null;
      queue_q[d.die].push_back(d);
      order_q[d.die].push_back(d);
    endfunction

    // Encoder port

    function void enc_request(bit [7:0] tag, bit [31:0] seed);
      nce_ref_desc d;
      int position = -1;
      if (!by_tag.exists(tag)) begin
        fail($sformatf("encoder request for tag %02h, which is not outstanding", tag));
        return;
      end
      d = by_tag[tag];
      if (d.op != OP_PROGRAM || d.must_reject) begin
        fail($sformatf("encoder request for %s", d.text()));
        return;
      end
      if (d.enc_requested) fail($sformatf("second encoder request for %s", d.text()));
      foreach (queue_q[d.die][i]) if (queue_q[d.die][i] == d) position = i;
      if (position < 0 || position > 1) begin
        if (!core_reset_active) fail($sformatf("encoder request for %s before it reached the head of its queue", d.text()));
      end
      d.enc_requested = 1;
      d.seed = seed;
    endfunction

    // Bus operations from the NAND model

    function void nand_op(int ce, int lun, bus_op_t op);
      int die = die_of(ce, lun);
      if (op.kind == BUS_RESET) begin
        if (die >= 0) reset_seen(die);
        return;
      end
      if (die < 0) begin
        fail($sformatf("%s on chip enable %0d LUN %0d, which no mapped die uses", bus_name(op.kind), ce, lun));
        return;
      end
      if (core_reset_active) begin
        stale_op(ce, lun, op);
        return;
      end
      if (need_reset[die]) begin
        fail($sformatf("%s on die %0d before its FFh", bus_name(op.kind), die));
        return;
      end
      if (!init_complete()) fail($sformatf("%s on die %0d before every mapped die was reset and polled", bus_name(op.kind), die));
      if (op.planes == 2) pairs_seen++;
      case (op.kind)
        BUS_SUSPEND: suspend_op(die, op);
        BUS_RESUME: resume_op(die, op);
        default: begin
          if (!urgent_op(die, op)) ordinary_op(die, op);
        end
      endcase
    endfunction

    // The PHY side can still finish a cycle or two after core_rst_n falls. Such an operation
    // belongs to no descriptor, and only the page it touches is lost.
    function void stale_op(int ce, int lun, bus_op_t op);
      stale_ops++;
      if (op.kind == BUS_PROGRAM) begin
        write_page(page_key(ce, lun, op.row0), PAGE_UNKNOWN, 0);
        if (op.planes == 2) write_page(page_key(ce, lun, op.row1), PAGE_UNKNOWN, 0);
      end
      if (op.kind == BUS_ERASE) begin
        erase_block(page_key(ce, lun, op.row0), PAGE_UNKNOWN);
        if (op.planes == 2) erase_block(page_key(ce, lun, op.row1), PAGE_UNKNOWN);
      end
    endfunction

    function void reset_seen(int die);
      int partner = die_of(die_ce[die], 1 - die_lun[die]);
      bit expected = need_reset[die] || (partner >= 0 && need_reset[partner]);
      if (!expected) fail($sformatf("FFh to die %0d outside a reset sequence", die));
      need_reset[die] = 0;
      init_polled[die] = 0;
      poll_owner[die].delete();
    endfunction

    function void issue(int die, nce_ref_desc d);
      d.issued = 1;
      d.location = page_key(die_ce[die], die_lun[die], d.row);
      if (d.op == OP_READ) d.content = lookup(d.location);
    endfunction

    function bit urgent_op(int die, bus_op_t op);
      nce_ref_desc u = urgent_d[die];
      if (op.kind != BUS_READ || op.planes != 1 || u == null || u.issued || u.row != op.row0) return 0;
      if (u.abort_may && !u.abort_must) u.abort_may = 0;

      foreach (active_q[die][i]) begin
        nce_ref_desc a = active_q[die][i];
        if (a.abort_must) continue;
        if (a.op == OP_READ) begin
          if (a.cw_delivered < CODEWORDS) fail($sformatf("urgent read %s issued before the read in flight (%s) completed", u.text(), a.text()));
        end else if (!a.bus_done && suspend_state[die] != SUSPEND_DONE) begin
          fail($sformatf("urgent read %s issued while die %0d is busy with %s", u.text(), die, a.text()));
        end
      end
      if (suspend_state[die] == SUSPEND_SENT || suspend_state[die] == SUSPEND_LATE) begin
        fail($sformatf("urgent read on die %0d before a poll showed the suspend had taken effect", die));
      end

      issue(die, u);
      poll_owner[die].delete();
      poll_owner[die].push_back(u);
      return 1;
    endfunction

    function void ordinary_op(int die, bus_op_t op);
      int want = op.kind == BUS_READ ? OP_READ : op.kind == BUS_PROGRAM ? OP_PROGRAM : OP_ERASE;
      int index = 0;
      nce_ref_desc first;
      nce_ref_desc second;
      nce_ref_desc plane0;
      nce_ref_desc plane1;
      nce_ref_desc picked[$];

      // skip heads that were rejected or aborted meanwhile
      while (index < queue_q[die].size()) begin
        nce_ref_desc q = queue_q[die][index];
        if (q.op == want && (same_target(want, q.row, op.row0) || (op.planes == 2 && same_target(want, q.row, op.row1)))) break;
        if (!(q.may_reject || q.abort_may)) break;
        index++;
      end
      if (index >= queue_q[die].size()) begin
        fail($sformatf("%s%s on die %0d row %05h with no queued descriptor for it", pick(op.planes == 2, "two-plane ", ""),
                       bus_name(op.kind), die, op.row0));
        return;
      end
      first = queue_q[die][index];
      if (first.op != want) begin
        fail($sformatf("%s on die %0d while the oldest queued descriptor is %s", bus_name(op.kind), die, first.text()));
        return;
      end

      if (op.planes == 1) begin
        if (!same_target(want, first.row, op.row0)) begin
          fail($sformatf("%s on die %0d row %05h, expected %s", bus_name(op.kind), die, op.row0, first.text()));
          return;
        end
        picked.push_back(first);
        if (index + 1 < queue_q[die].size()) begin
          second = queue_q[die][index + 1];
          if (pair_enable && pairable(first, second) && second.taken_blocked && !first.may_reject && !second.may_reject
              && !first.abort_may && !second.abort_may) begin
            fail($sformatf("%s and %s issued singly, a two-plane pair was due", first.text(), second.text()));
          end
        end
      end else begin
        if (index + 1 >= queue_q[die].size()) begin
          fail($sformatf("two-plane %s on die %0d with only one queued descriptor", bus_name(op.kind), die));
          return;
        end
        second = queue_q[die][index + 1];
        if (!pairable(first, second)) begin
          fail($sformatf("two-plane %s from %s and %s, which do not pair", bus_name(op.kind), first.text(), second.text()));
          return;
        end
        if (!pair_enable) fail($sformatf("two-plane %s on die %0d with CTRL.PAIR clear", bus_name(op.kind), die));
        plane0 = first.plane == 0 ? first : second;
        plane1 = first.plane == 0 ? second : first;
        if (!same_target(want, plane0.row, op.row0) || !same_target(want, plane1.row, op.row1)) begin
          fail($sformatf("two-plane %s rows %05h %05h, expected %s then %s", bus_name(op.kind), op.row0, op.row1,
                         plane0.text(), plane1.text()));
          return;
        end
        picked.push_back(plane0);
        picked.push_back(plane1);
        plane1.partner = plane0;
      end

      // order against the die's own state
      foreach (active_q[die][i]) begin
        nce_ref_desc a = active_q[die][i];
        if (!a.abort_must && !a.bus_done) fail($sformatf("%s issued while %s is still in flight", first.text(), a.text()));
      end
      if (suspend_state[die] != SUSPEND_NONE) fail($sformatf("%s issued while die %0d has a suspended operation", first.text(), die));
      if (urgent_d[die] != null && !urgent_d[die].issued) begin
        if (urgent_strict[die]) fail($sformatf("%s issued ahead of the urgent read %s", first.text(), urgent_d[die].text()));
        urgent_strict[die] = 1;
      end

      // Skipped heads can only be rejected or aborted now.
      for (int i = 0; i < index; i++) begin
        nce_ref_desc q = queue_q[die][0];
        if (q.may_reject) q.must_reject = 1;
        else q.abort_must = 1;
        queue_q[die].delete(0);
      end

      foreach (picked[i]) begin
        nce_ref_desc d = picked[i];
        remove_from(queue_q[die], d);
        active_q[die].push_back(d);
        d.may_reject = 0;
        d.abort_may = 0;
        issue(die, d);
        if (d.op == OP_PROGRAM) begin
          bit [31:0] seed = i == 0 ? op.seed0 : op.seed1;
          bit data_ok = i == 0 ? op.data_ok0 : op.data_ok1;
          if (!d.enc_requested) fail($sformatf("%s went to the bus without an encoder request", d.text()));
          else if (seed != d.seed) fail($sformatf("%s wrote the encoder page with seed %08h, its own is %08h", d.text(), seed, d.seed));
          write_page(d.location, data_ok && seed == d.seed ? PAGE_WRITTEN : PAGE_UNKNOWN, d.seed);
        end
        if (d.op == OP_ERASE) erase_block(d.location, PAGE_ERASED);
      end
      poll_owner[die] = picked;
    endfunction

    function void suspend_op(int die, bus_op_t op);
      nce_ref_desc u = urgent_d[die];
      nce_ref_desc running[$];
      bit row_found = 0;
      foreach (active_q[die][i]) begin
        if (!active_q[die][i].abort_must && !active_q[die][i].bus_done) running.push_back(active_q[die][i]);
      end
      if (u == null || u.issued) begin
        fail($sformatf("suspend opcode on die %0d with no urgent read waiting", die));
      end else if (running.size() == 0 || running[0].op == OP_READ) begin
        fail($sformatf("suspend opcode on die %0d, which is not programming or erasing", die));
      end else begin
        if (suspend_state[die] != SUSPEND_NONE) fail($sformatf("second suspend opcode on die %0d", die));
        foreach (running[i]) begin
          if (same_target(running[i].op, running[i].row, u.row)) begin
            fail($sformatf("suspend of %s for an urgent read of the same %s", running[i].text(),
                           pick(running[i].op == OP_ERASE, "block", "page")));
          end
          if (same_target(running[i].op, running[i].row, op.row0)) row_found = 1;
        end
        if (!row_found) fail($sformatf("suspend opcode on die %0d with row %05h, not that of %s", die, op.row0, running[0].text()));
      end
      suspend_state[die] = op.suspended ? SUSPEND_SENT : SUSPEND_LATE;
      urgent_out_done[die] = 0;
      if (running.size() > 0) poll_owner[die] = running;
      counter[3]++;
    endfunction

    function void resume_op(int die, bus_op_t op);
      nce_ref_desc running[$];
      bit row_found = 0;
      foreach (active_q[die][i]) begin
        if (!active_q[die][i].abort_must && !active_q[die][i].bus_done) running.push_back(active_q[die][i]);
      end
      if (suspend_state[die] != SUSPEND_DONE) fail($sformatf("resume opcode on die %0d, which is not suspended", die));
      if (!urgent_out_done[die]) fail($sformatf("resume opcode on die %0d before the urgent read's data-out", die));
      foreach (running[i]) if (same_target(running[i].op, running[i].row, op.row0)) row_found = 1;
      if (!row_found) fail($sformatf("resume opcode on die %0d with row %05h, not that of the suspended operation", die, op.row0));
      suspend_state[die] = SUSPEND_NONE;
      urgent_out_done[die] = 0;
      poll_owner[die] = running;
    endfunction

    function void nand_status(int ce, int lun, bit [7:0] status);
      int die = die_of(ce, lun);
      bit ready = status[6];
      bit suspended = status[suspend_bit];
      nce_ref_desc first;
      if (die < 0) begin
        fail($sformatf("status poll of chip enable %0d LUN %0d, which no mapped die uses", ce, lun));
        return;
      end
      if (need_reset[die] || core_reset_active) return;
      if (!init_polled[die]) begin
        if (ready) init_polled[die] = 1;
        return;
      end
      if (poll_owner[die].size() == 0) begin
        fail($sformatf("status poll of die %0d with no operation in flight", die));
        return;
      end
      foreach (poll_owner[die][i]) begin
        poll_owner[die][i].status_seen = 1;
        poll_owner[die][i].last_status = status;
        poll_owner[die][i].statuses.push_back(status);
      end
      if (!ready) return;
      first = poll_owner[die][0];
      if (first.op == OP_READ) return;
      if (first.bus_done) return;

      case (suspend_state[die])
        SUSPEND_SENT: begin
          if (suspended) begin
            suspend_state[die] = SUSPEND_DONE;
            return;
          end
          suspend_state[die] = SUSPEND_NONE;
        end
        SUSPEND_DONE: return;
        SUSPEND_LATE: begin
          if (suspended) fail($sformatf("die %0d shows suspended after a suspend that came too late", die));
          suspend_state[die] = SUSPEND_NONE;
        end
        default: begin
          if (suspended) fail($sformatf("die %0d shows suspended with no suspend sent", die));
        end
      endcase
      foreach (poll_owner[die][i]) begin
        nce_ref_desc d = poll_owner[die][i];
        d.bus_done = 1;
        d.failed = status[0];
        if (d.failed) spoil(d);
      end
    endfunction

    function void nand_codeword(int ce, int lun, int row, int codeword);
      int die = die_of(ce, lun);
      nce_ref_desc d = null;
      nce_ref_desc u;
      if (die < 0 || core_reset_active) return;
      u = urgent_d[die];
      if (u != null && u.issued && !u.bus_done && u.row == row) d = u;
      foreach (active_q[die][i]) begin
        nce_ref_desc a = active_q[die][i];
        if (d == null && a.op == OP_READ && !a.bus_done && !a.abort_must && a.row == row) d = a;
      end
      if (d == null) begin
        fail($sformatf("data-out of die %0d row %05h with no read of it in flight", die, row));
        return;
      end
      if (codeword != d.cw_bus) fail($sformatf("codeword %0d of %s read out, codeword %0d was next", codeword, d.text(), d.cw_bus));
      if (d.partner != null && !d.partner.abort_must && d.partner.cw_bus < CODEWORDS) begin
        fail($sformatf("plane 1 data of %s before plane 0's page ended", d.text()));
      end
      d.cw_bus++;
      if (d.cw_bus == CODEWORDS) begin
        d.bus_done = 1;
        if (d == u) urgent_out_done[die] = 1;
      end
    endfunction

    // Decoder port

    function nce_ref_desc decoder_start(bit [7:0] tag);
      nce_ref_desc d;
      if (!by_tag.exists(tag)) begin
        fail($sformatf("decoder codeword with tag %02h, which is not outstanding", tag));
        return null;
      end
      d = by_tag[tag];
      if (d.op != OP_READ || !d.issued) begin
        fail($sformatf("decoder codeword for %s, which is not a read in flight", d.text()));
        return null;
      end
      if (d.cw_delivered >= d.cw_bus) fail($sformatf("codeword %0d of %s reached the decoder before its data-out ended", d.cw_delivered, d.text()));
      if (d.cw_delivered >= CODEWORDS) fail($sformatf("more than eight codewords for %s", d.text()));
      if (d.partner != null && !d.partner.abort_must && d.partner.cw_delivered < CODEWORDS) begin
        fail($sformatf("plane 1 codeword of %s reached the decoder before plane 0's page", d.text()));
      end
      if (d.content.kind == PAGE_UNKNOWN) unchecked_reads++;
      return d;
    endfunction

    function void decoder_end(nce_ref_desc d, longint cycles);
      d.cw_delivered++;
      d.delivered_cycles += cycles;
      if (d.cw_delivered == CODEWORDS) begin
        pages_measured++;
        if (d.delivered_cycles > worst_page_cycles) worst_page_cycles = d.delivered_cycles;
      end
    endfunction

    // Completion port

    function void completion(bit [31:0] data);
      bit [7:0] tag = data[31:24];
      int die = data[23:19];
      int op = data[18:17];
      bit urgent = data[16];
      bit [7:0] status = data[15:8];
      int code = data[1:0];
      nce_ref_desc d;
      bit status_known = 0;

      if (data[7:2] != 0) fail($sformatf("completion %08h has reserved bits set", data));
      if (!by_tag.exists(tag)) begin
        fail($sformatf("completion %08h for tag %02h, which is not outstanding", data, tag));
        return;
      end
      d = by_tag[tag];
      if (die != d.die || op != d.op || urgent != d.urgent) fail($sformatf("completion %08h does not echo %s", data, d.text()));

      case (code)
        CODE_REJECTED: begin
          if (!(d.must_reject || d.may_reject) || d.issued) fail($sformatf("%s rejected", d.text()));
          if (status != 0) fail($sformatf("rejection of %s carries status %02h", d.text(), status));
        end
        CODE_ABORTED: begin
          if (!(d.abort_must || d.abort_may)) fail($sformatf("%s aborted with no PHY reset", d.text()));
          if (status != 0) begin
            foreach (d.statuses[i]) if (d.statuses[i] == status) status_known = 1;
            if (!status_known) fail($sformatf("aborted %s carries status %02h, never read for it", d.text(), status));
          end
        end
        default: begin
          if (d.must_reject) fail($sformatf("%s completed with code %0d, it must be rejected", d.text(), code));
          else if (d.abort_must && !d.done_at_abort) fail($sformatf("%s completed with code %0d, it must be aborted", d.text(), code));
          else if (!d.issued) fail($sformatf("%s completed with code %0d before it was issued", d.text(), code));
          else if (d.op == OP_READ) begin
            if (code != CODE_OK) fail($sformatf("read %s completed with code %0d", d.text(), code));
            if (d.cw_delivered != CODEWORDS) fail($sformatf("%s completed after %0d codewords", d.text(), d.cw_delivered));
          end else begin
            if (!d.bus_done) fail($sformatf("%s completed before a poll showed it finished", d.text()));
            else if (code != (d.failed ? CODE_FAIL : CODE_OK)) fail($sformatf("%s completed with code %0d, its status was %02h", d.text(), code, d.last_status));
          end
          if (!d.must_reject && status != (d.status_seen ? d.last_status : 8'h00)) begin
            fail($sformatf("%s completed with status %02h, the last status read was %02h", d.text(), status, d.last_status));
          end
        end
      endcase

      // per-die order of ordinary descriptors
      if (code != CODE_REJECTED && !d.urgent && !d.must_reject) begin
        while (order_q[d.die].size() > 0 && order_q[d.die][0] != d && order_q[d.die][0].may_reject
               && !order_q[d.die][0].issued) begin
          order_q[d.die][0].must_reject = 1;
          void'(order_q[d.die].pop_front());
        end
        if (order_q[d.die].size() == 0 || order_q[d.die][0] != d) begin
          fail($sformatf("%s completed out of order on its die", d.text()));
        end
      end

      if (d.die < NUM_DIES) begin
        remove_from(order_q[d.die], d);
        remove_from(queue_q[d.die], d);
        remove_from(active_q[d.die], d);
        remove_from(poll_owner[d.die], d);
        if (urgent_d[d.die] == d) urgent_d[d.die] = null;
      end
      by_tag.delete(tag);
      completed_count++;
      code_count[code]++;
      if (code == CODE_OK || code == CODE_FAIL) counter[d.op]++;
      if (code == CODE_FAIL) counter[4]++;
      if (code == CODE_ABORTED) counter[5]++;
      if (code == CODE_REJECTED) counter[6]++;
    endfunction

    // Resets

    function void core_reset();
      foreach (by_tag[tag]) begin
        nce_ref_desc d = by_tag[tag];
        if (d.issued && !d.bus_done && d.op != OP_READ && !d.abort_must) spoil(d);
        dropped_count++;
      end
      by_tag.delete();
      for (int die = 0; die < NUM_DIES; die++) begin
        queue_q[die].delete();
        active_q[die].delete();
        order_q[die].delete();
        poll_owner[die].delete();
        urgent_d[die] = null;
        urgent_out_done[die] = 0;
        suspend_state[die] = SUSPEND_NONE;
        need_reset[die] = 1;
        init_polled[die] = 0;
      end
      for (int i = 0; i < 8; i++) counter[i] = 0;
      defaults();
      core_reset_active = 1;
    endfunction

    function void core_reset_release();
      core_reset_active = 0;
    endfunction

    function void phy_reset();
      for (int die = 0; die < NUM_DIES; die++) begin
        nce_ref_desc u = urgent_d[die];
        foreach (active_q[die][i]) begin
          nce_ref_desc a = active_q[die][i];
          if (a.abort_must) continue;
          a.abort_must = 1;
          a.done_at_abort = a.bus_done;
          if (!a.bus_done) spoil(a);
        end
        if (u != null) begin
          if (u.issued || suspend_state[die] != SUSPEND_NONE) begin
            u.abort_must = 1;
            u.done_at_abort = u.bus_done;
          end else begin
            u.abort_may = 1;
          end
          urgent_strict[die] = 0;
        end
        for (int i = 0; i < queue_q[die].size() && i < 2; i++) begin
          if (queue_q[die][i].enc_requested) queue_q[die][i].abort_must = 1;
          else queue_q[die][i].abort_may = 1;
        end
        // a program that asked the encoder can only be aborted, so it leaves the queue
        while (queue_q[die].size() > 0 && queue_q[die][0].abort_must) void'(queue_q[die].pop_front());
        if (queue_q[die].size() > 1 && queue_q[die][1].abort_must) queue_q[die].delete(1);
        poll_owner[die].delete();
        suspend_state[die] = SUSPEND_NONE;
        urgent_out_done[die] = 0;
        if (usable(die)) need_reset[die] = 1;
        init_polled[die] = 0;
      end
    endfunction

    // Report

    function void report_outstanding(int limit);
      int shown = 0;
      foreach (by_tag[tag]) begin
        nce_ref_desc d = by_tag[tag];
        if (shown++ < limit) begin
          $display("  outstanding: %s issued %0d bus_done %0d codewords %0d/%0d reject %0d%0d abort %0d%0d",
                   d.text(), d.issued, d.bus_done, d.cw_bus, d.cw_delivered, d.must_reject, d.may_reject,
                   d.abort_must, d.abort_may);
        end
      end
      for (int die = 0; die < NUM_DIES; die++) begin
        if (need_reset[die] && usable(die)) $display("  die %0d waits for its FFh", die);
        else if (!init_polled[die] && usable(die)) $display("  die %0d waits for its first ready poll", die);
        if (suspend_state[die] != SUSPEND_NONE) $display("  die %0d suspend state %0d", die, suspend_state[die]);
      end
    endfunction

  endclass

endpackage
