// Urgent read held in die 7's slot while an urgent read of die 0 is taken
`timescale 1ns / 1ps

module urgent_slot_tb;

    localparam real CORE_PERIOD = 7.692;
    localparam real PHY_PERIOD = 20.0;
    localparam real APB_PERIOD = 25.0;
    localparam int APB_WAIT_LIMIT = 400;
    localparam real INIT_LIMIT_NS = 500_000.0;
    localparam real CONFIRM_LIMIT_NS = 100_000.0;
    localparam real RUN_LIMIT_NS = 1_500_000.0;
    localparam real SETTLE_NS = 30_000.0;

    // register map
    localparam bit [11:0] ADDR_CTRL = 12'h000;
    localparam bit [11:0] ADDR_STATUS = 12'h004;
    localparam bit [11:0] ADDR_CNT_SUSPENDS = 12'h20C;
    localparam int TIMERS = 5;
    localparam bit [11:0] TIMER_ADDRESSES [TIMERS] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};
    localparam int GRADE_VALUES [TIMERS] = '{51, 915, 3047, 21, 11};

    // Descriptors. Die d is LUN d mod 2 of chip enable d / 2 in the reset die map, and the
    // urgent read of die 7 lies in another block than the erase, so that the erase is suspended.
    localparam int OPS = 3;
    localparam int ERASE = 0;
    localparam int HELD_READ = 1;
    localparam int OTHER_READ = 2;
    localparam string OP_NAMES [OPS] = '{"erase of die 7", "urgent read of die 7", "urgent read of die 0"};
    localparam bit [7:0] TAGS [OPS] = '{8'h31, 8'h72, 8'hA0};
    localparam bit [1:0] OPCODES [OPS] = '{2'd2, 2'd0, 2'd0};
    localparam bit URGENT [OPS] = '{1'b0, 1'b1, 1'b1};
    localparam int DIES [OPS] = '{7, 7, 0};
    localparam int BLOCKS [OPS] = '{600, 1500, 88};
    localparam int PLANES [OPS] = '{0, 1, 0};
    localparam int PAGES [OPS] = '{0, 45, 200};

    // The held read is taken this long after the erase's D0h, and the other read this many core
    // cycles after the held one, well inside the suspend latency.
    localparam real ERASE_SETTLE_NS = 3_000.0;
    localparam int OTHER_DELAY_CYCLES = 130;

    // status bytes of the NAND model
    localparam bit [7:0] STATUS_READY = 8'hE0;
    localparam int SUSPEND_BIT = 2;
    localparam bit [7:0] EXPECTED_STATUS [OPS] = '{8'hE0, 8'hE4, 8'hE0};

    localparam int PAGE_WORDS = 4320;
    localparam int PAGE_BEATS = 1080;
    localparam int CODEWORD_BEATS = 135;
    localparam int CREDIT_DELAY_CYCLES = 40;

    localparam int TARGETS = 8;
    localparam int LUNS = 16;

    // clocks and resets
    reg core_clk = 1'b0;
    reg phy_clk = 1'b0;
    reg apb_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg phy_rst_n = 1'b0;
    reg apb_rst_n = 1'b0;

    initial begin
        #1.3;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        #7.1;
        forever #(PHY_PERIOD / 2) phy_clk = ~phy_clk;
    end

    initial begin
        #3.7;
        forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
    end

    // ports
    reg cmd_valid = 1'b0;
    reg [63:0] cmd_desc = 64'd0;
    wire cmd_ready;
    wire cpl_valid;
    wire [31:0] cpl_data;

    wire ecc_dec_valid;
    wire [63:0] ecc_dec_data;
    wire [7:0] ecc_dec_tag;
    wire ecc_dec_last;
    reg ecc_dec_credit = 1'b0;

    wire [TARGETS-1:0] phy_ce_n;
    wire phy_cyc_valid;
    wire [1:0] phy_cyc_type;
    wire [15:0] phy_dq_out;
    reg phy_ready = 1'b0;
    reg [15:0] phy_dq_in = 16'd0;
    reg phy_dq_in_valid = 1'b0;

    reg apb_psel = 1'b0;
    reg apb_penable = 1'b0;
    reg apb_pwrite = 1'b0;
    reg [11:0] apb_paddr = 12'd0;
    reg [31:0] apb_pwdata = 32'd0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    nce_top dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_desc          (cmd_desc),
        .cpl_valid         (cpl_valid),
        .cpl_ready         (1'b1),
        .cpl_data          (cpl_data),
        .ecc_enc_req_valid (),
        .ecc_enc_req_ready (1'b0),
        .ecc_enc_req_tag   (),
        .ecc_enc_valid     (1'b0),
        .ecc_enc_ready     (),
        .ecc_enc_data      (64'd0),
        .ecc_enc_last      (1'b0),
        .ecc_dec_valid     (ecc_dec_valid),
        .ecc_dec_data      (ecc_dec_data),
        .ecc_dec_tag       (ecc_dec_tag),
        .ecc_dec_last      (ecc_dec_last),
        .ecc_dec_credit    (ecc_dec_credit),
        .phy_clk           (phy_clk),
        .phy_rst_n         (phy_rst_n),
        .phy_ce_n          (phy_ce_n),
        .phy_cyc_valid     (phy_cyc_valid),
        .phy_cyc_type      (phy_cyc_type),
        .phy_dq_out        (phy_dq_out),
        .phy_ready         (phy_ready),
        .phy_dq_in         (phy_dq_in),
        .phy_dq_in_valid   (phy_dq_in_valid),
        .apb_clk           (apb_clk),
        .apb_rst_n         (apb_rst_n),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (10'd0),
        .scan_out          ()
    );

    int failures = 0;

    function automatic void fail(string message);
        failures++;
        $error("urgent-slot: %s", message);
    endfunction

    // operation table
    function automatic int lun_of(int die);
        return 2 * (die / 2) + die % 2;
    endfunction

    function automatic bit [20:0] row_of(int op);
        return {1'(DIES[op] % 2), 11'(BLOCKS[op]), 1'(PLANES[op]), 8'(PAGES[op])};
    endfunction

    function automatic int op_of_tag(bit [7:0] tag);
        for (int op = 0; op < OPS; op++)
            if (TAGS[op] == tag)
                return op;
        return -1;
    endfunction

    // the urgent read of a LUN in this test, -1 where there is none
    function automatic int read_of_lun(int lun);
        for (int op = 0; op < OPS; op++)
            if (OPCODES[op] == 2'd0 && lun_of(DIES[op]) == lun)
                return op;
        return -1;
    endfunction

    // Page contents, one word for each LUN, row and word of the page
    function automatic bit [15:0] page_word(int lun, bit [20:0] row, int index);
        bit [31:0] mix;
        mix = ({11'd0, row} * 32'h9E3779B1) ^ (32'(lun) << 24) ^ (32'(index) * 32'h85EBCA6B);
        return mix[31:16] ^ mix[15:0];
    endfunction

    // NAND model
    // Every cycle is taken, and each data-out word comes back two cycles after its bus cycle. A LUN
    // reports ready at every poll, with the suspended bit set from the suspend to the resume, so the
    // engine's own timers set the pace. Only the sequences that this test makes are decoded.
    localparam int OUT_NONE = 0;
    localparam int OUT_STATUS = 1;
    localparam int OUT_DATA = 2;

    bit erasing [LUNS];
    bit suspended [LUNS];
    bit [20:0] erase_row [LUNS];
    bit page_loaded [LUNS];
    bit [20:0] page_row [LUNS];
    int words_read [LUNS];
    int reads_seen [LUNS];
    bit [7:0] command [TARGETS];
    bit [7:0] address [TARGETS][5];
    int address_count [TARGETS];
    int out_mode [TARGETS];
    int out_lun [TARGETS];
    int out_word [TARGETS];

    bit erase_confirmed = 1'b0;
    int suspends_seen = 0;
    int resumes_seen = 0;

    initial begin
        for (int lun = 0; lun < LUNS; lun++) begin
            erasing[lun] = 1'b0;
            suspended[lun] = 1'b0;
            page_loaded[lun] = 1'b0;
            words_read[lun] = 0;
            reads_seen[lun] = 0;
        end
        for (int target = 0; target < TARGETS; target++) begin
            command[target] = 8'hFF;
            address_count[target] = 0;
            out_mode[target] = OUT_NONE;
        end
    end

    function automatic bit [20:0] address_row(int target, int first);
        return {address[target][first + 2][4:0], address[target][first + 1], address[target][first]};
    endfunction

    function automatic bit [7:0] lun_status(int lun);
        bit [7:0] status = STATUS_READY;
        status[SUSPEND_BIT] = suspended[lun];
        return status;
    endfunction

    task automatic nand_command(int target, bit [7:0] value);
        automatic int lun;
        automatic bit [20:0] row;
        automatic int op;
        case (value)
            8'h30: begin
                row = address_row(target, 2);
                lun = 2 * target + row[20];
                op = read_of_lun(lun);
                reads_seen[lun]++;
                page_loaded[lun] = 1'b1;
                page_row[lun] = row;
                words_read[lun] = 0;
                $display("urgent-slot: 00h-30h on chip enable %0d, LUN %0d, row %06h at %0.3f ns",
                         target, row[20], row, $realtime);
                if (command[target] != 8'h00 || address_count[target] != 5)
                    fail($sformatf("30h on chip enable %0d without 00h and five address cycles", target));
                else if (op < 0)
                    fail($sformatf("read on chip enable %0d, LUN %0d, which has no read in this test", target, row[20]));
                else if (row != row_of(op))
                    fail($sformatf("read of die %0d on chip enable %0d at row %06h, the %s names row %06h (tag %02hh)",
                                   DIES[op], target, row, OP_NAMES[op], row_of(op), TAGS[op]));
                else if (reads_seen[lun] != 1)
                    fail($sformatf("read number %0d of die %0d", reads_seen[lun], DIES[op]));
            end
            8'hD0: begin
                row = address_row(target, 0);
                lun = 2 * target + row[20];
                if (command[target] != 8'h60 || address_count[target] != 3)
                    fail($sformatf("D0h on chip enable %0d without 60h and three address cycles", target));
                else if (lun != lun_of(DIES[ERASE]) || row != row_of(ERASE))
                    fail($sformatf("erase on chip enable %0d at row %06h, expected chip enable %0d at row %06h",
                                   target, row, lun_of(DIES[ERASE]) / 2, row_of(ERASE)));
                erasing[lun] = 1'b1;
                erase_row[lun] = row;
                erase_confirmed = 1'b1;
                $display("urgent-slot: erase 60h-D0h on chip enable %0d, row %06h at %0.3f ns", target, row, $realtime);
            end
            8'hE0: begin
                row = address_row(target, 2);
                lun = 2 * target + row[20];
                if (command[target] != 8'h06 || address_count[target] != 5)
                    fail($sformatf("E0h on chip enable %0d without 06h and five address cycles", target));
                else if (!page_loaded[lun] || row != page_row[lun])
                    fail($sformatf("06h-E0h on chip enable %0d at row %06h, the LUN's page register holds row %06h",
                                   target, row, page_row[lun]));
                out_mode[target] = OUT_DATA;
                out_lun[target] = lun;
                out_word[target] = {address[target][1], address[target][0]} / 2;
            end
            default: begin
            end
        endcase
        command[target] = value;
        address_count[target] = 0;
    endtask

    task automatic nand_address(int target, bit [7:0] value);
        automatic int lun;
        automatic bit [20:0] row;
        if (address_count[target] < 5)
            address[target][address_count[target]] = value;
        address_count[target]++;
        if (address_count[target] != 3)
            return;

        row = address_row(target, 0);
        lun = 2 * target + row[20];
        case (command[target])
            8'h78: begin
                out_mode[target] = OUT_STATUS;
                out_lun[target] = lun;
            end
            8'hB0: begin
                suspends_seen++;
                $display("urgent-slot: suspend B0h on chip enable %0d, row %06h at %0.3f ns", target, row, $realtime);
                if (!erasing[lun] || row != erase_row[lun])
                    fail($sformatf("suspend on chip enable %0d at row %06h, which is not erasing", target, row));
                suspended[lun] = 1'b1;
            end
            8'hD2: begin
                resumes_seen++;
                $display("urgent-slot: resume D2h on chip enable %0d, row %06h at %0.3f ns", target, row, $realtime);
                if (!suspended[lun] || row != erase_row[lun])
                    fail($sformatf("resume on chip enable %0d at row %06h, which is not suspended", target, row));
                else if (words_read[lun] != PAGE_WORDS)
                    fail($sformatf("resume on chip enable %0d after %0d words of the urgent read's page", target,
                                   words_read[lun]));
                suspended[lun] = 1'b0;
                erasing[lun] = 1'b0;
            end
            default: begin
            end
        endcase
    endtask

    function automatic bit [15:0] nand_data_out(int target);
        automatic int lun = out_lun[target];
        case (out_mode[target])
            OUT_STATUS:
                return {8'd0, lun_status(lun)};
            OUT_DATA: begin
                words_read[lun]++;
                out_word[target]++;
                return page_word(lun, page_row[lun], out_word[target] - 1);
            end
            default: begin
                fail($sformatf("data-out on chip enable %0d with nothing to return", target));
                return 16'hDEAD;
            end
        endcase
    endfunction

    // PHY
    longint phy_cycle = 0;
    longint return_due [$];
    bit [15:0] return_word [$];

    always @(posedge phy_clk) begin
        phy_cycle = phy_cycle + 1;
        if (!phy_rst_n) begin
            return_due.delete();
            return_word.delete();
        end else if (phy_cyc_valid && phy_ready) begin
            automatic int target = -1;
            if ($countones(~phy_ce_n) != 1)
                fail($sformatf("bus cycle with chip enables %b", phy_ce_n));
            for (int index = 0; index < TARGETS; index++)
                if (!phy_ce_n[index])
                    target = index;
            if (target >= 0) begin
                case (phy_cyc_type)
                    2'd0: nand_command(target, phy_dq_out[7:0]);
                    2'd1: nand_address(target, phy_dq_out[7:0]);
                    2'd2: fail($sformatf("data-in cycle on chip enable %0d", target));
                    default: begin
                        return_due.push_back(phy_cycle + 2);
                        return_word.push_back(nand_data_out(target));
                    end
                endcase
            end
        end
    end

    always @(negedge phy_clk) begin
        phy_ready <= phy_rst_n;
        if (return_due.size() > 0 && return_due[0] <= phy_cycle + 1) begin
            void'(return_due.pop_front());
            phy_dq_in <= return_word.pop_front();
            phy_dq_in_valid <= 1'b1;
        end else begin
            phy_dq_in <= 16'd0;
            phy_dq_in_valid <= 1'b0;
        end
    end

    // ECC decoder
    // Each beat is compared with the page of the read that its tag names, and each codeword's credit
    // comes back a fixed number of cycles after its last beat.
    longint core_cycle = 0;
    longint credit_due [$];
    int beats [OPS] = '{default: 0};
    int data_errors [OPS] = '{default: 0};

    function automatic bit [63:0] expected_beat(int op, int beat);
        automatic int lun = lun_of(DIES[op]);
        return {page_word(lun, row_of(op), 4 * beat + 3), page_word(lun, row_of(op), 4 * beat + 2),
                page_word(lun, row_of(op), 4 * beat + 1), page_word(lun, row_of(op), 4 * beat)};
    endfunction

    always @(posedge core_clk) begin
        core_cycle = core_cycle + 1;
        if (core_rst_n && ecc_dec_valid) begin
            automatic int op = op_of_tag(ecc_dec_tag);
            if (op < 0 || OPCODES[op] != 2'd0) begin
                fail($sformatf("decoder beat with tag %02hh, which names no read", ecc_dec_tag));
            end else if (beats[op] >= PAGE_BEATS) begin
                if (beats[op] == PAGE_BEATS)
                    fail($sformatf("decoder beat %0d of the %s, the page has %0d", beats[op] + 1, OP_NAMES[op],
                                   PAGE_BEATS));
                beats[op]++;
            end else begin
                if (ecc_dec_data != expected_beat(op, beats[op])) begin
                    if (data_errors[op] == 0)
                        fail($sformatf("decoder beat %0d of the %s is %016h, the page holds %016h", beats[op],
                                       OP_NAMES[op], ecc_dec_data, expected_beat(op, beats[op])));
                    data_errors[op]++;
                end
                if (ecc_dec_last != (beats[op] % CODEWORD_BEATS == CODEWORD_BEATS - 1))
                    fail($sformatf("ecc_dec_last is %0b at beat %0d of the %s", ecc_dec_last, beats[op], OP_NAMES[op]));
                beats[op]++;
            end
            if (ecc_dec_last)
                credit_due.push_back(core_cycle + CREDIT_DELAY_CYCLES);
        end
    end

    always @(negedge core_clk) begin
        if (credit_due.size() > 0 && credit_due[0] <= core_cycle) begin
            void'(credit_due.pop_front());
            ecc_dec_credit <= 1'b1;
        end else begin
            ecc_dec_credit <= 1'b0;
        end
    end

    // completions
    bit [31:0] completions [$];

    always @(posedge core_clk) begin
        if (core_rst_n && cpl_valid) begin
            completions.push_back(cpl_data);
            $display("urgent-slot: completion %08h, tag %02hh, die %0d, op %0d, urgent %0b, status %02hh, code %0d at %0.3f ns",
                     cpl_data, cpl_data[31:24], cpl_data[23:19], cpl_data[18:17], cpl_data[16], cpl_data[15:8],
                     cpl_data[1:0], $realtime);
        end
    end

    // APB
    task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata);
        int waits = 0;
        @(negedge apb_clk);
        apb_psel = 1'b1;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        forever begin
            @(posedge apb_clk);
            if (apb_pready === 1'b1)
                break;
            waits++;
            if (waits > APB_WAIT_LIMIT)
                $fatal(1, "urgent-slot: APB access to %03h gets no pready", address);
        end
        rdata = apb_prdata;
        if (apb_pslverr !== 1'b0)
            fail($sformatf("APB access to %03h ends with pslverr", address));
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic apb_write(input bit [11:0] address, input bit [31:0] value);
        bit [31:0] unused;
        apb_access(1'b1, address, value, unused);
    endtask

    task automatic apb_read(input bit [11:0] address, output bit [31:0] value);
        apb_access(1'b0, address, 32'd0, value);
    endtask

    // command port
    task automatic send(int op);
        @(negedge core_clk);
        cmd_desc = 64'd0;
        cmd_desc[63:56] = TAGS[op];
        cmd_desc[55:54] = OPCODES[op];
        cmd_desc[53] = URGENT[op];
        cmd_desc[52:48] = 5'(DIES[op]);
        cmd_desc[19:9] = 11'(BLOCKS[op]);
        cmd_desc[8] = 1'(PLANES[op]);
        cmd_desc[7:0] = 8'(PAGES[op]);
        cmd_valid = 1'b1;
        do @(posedge core_clk); while (cmd_ready !== 1'b1);
        @(negedge core_clk);
        cmd_valid = 1'b0;
        $display("urgent-slot: %s taken, tag %02hh, row %06h, at %0.3f ns", OP_NAMES[op], TAGS[op], row_of(op),
                 $realtime);
    endtask

    // Run
    bit [31:0] value;
    real start_ns;
    real core_edge_ns, core_period_ns;

    initial begin
        @(posedge core_clk) core_edge_ns = $realtime;
        @(posedge core_clk) core_period_ns = $realtime - core_edge_ns;
        $display("urgent-slot: core_clk period %0.3f ns", core_period_ns);
        if (core_period_ns < CORE_PERIOD - 0.001 || core_period_ns > CORE_PERIOD + 0.001)
            fail($sformatf("core_clk runs at %0.3f ns, not %0.3f ns", core_period_ns, CORE_PERIOD));

        // resets
        #(20 * APB_PERIOD);
        core_rst_n = 1'b1;
        phy_rst_n = 1'b1;
        apb_rst_n = 1'b1;
        #(40 * APB_PERIOD);

        // grade timing, enable and reset sequence
        for (int index = 0; index < TIMERS; index++)
            apb_write(TIMER_ADDRESSES[index], GRADE_VALUES[index]);
        apb_write(ADDR_CTRL, 32'h3);
        start_ns = $realtime;
        value = 32'd0;
        while (!value[0]) begin
            if ($realtime - start_ns > INIT_LIMIT_NS)
                $fatal(1, "urgent-slot: time-out, no INIT_DONE %0.0f ns after ENABLE", INIT_LIMIT_NS);
            #1000;
            apb_read(ADDR_STATUS, value);
        end
        $display("urgent-slot: INIT_DONE read at %0.3f ns", $realtime);

        // erase of die 7 on the array
        send(ERASE);
        start_ns = $realtime;
        while (!erase_confirmed) begin
            if ($realtime - start_ns > CONFIRM_LIMIT_NS)
                $fatal(1, "urgent-slot: time-out, no D0h of the erase %0.0f ns after its descriptor", CONFIRM_LIMIT_NS);
            @(posedge phy_clk);
        end
        #(ERASE_SETTLE_NS);

        // Die 7's urgent read waits in its slot for the suspend while die 0's is taken, which puts
        // die 0's tag and row on the slot write bus.
        send(HELD_READ);
        repeat (OTHER_DELAY_CYCLES) @(posedge core_clk);
        send(OTHER_READ);
        if (suspends_seen != 1 || reads_seen[lun_of(DIES[HELD_READ])] != 0)
            fail("die 7 was not suspended with its urgent read waiting in the slot when die 0's was taken, so the case was not made");

        // completions, or time-out
        start_ns = $realtime;
        while (completions.size() < OPS) begin
            if ($realtime - start_ns > RUN_LIMIT_NS)
                $fatal(1, "urgent-slot: time-out, %0d of %0d completions %0.0f ns after the urgent reads, %0d failures",
                       completions.size(), OPS, RUN_LIMIT_NS, failures);
            @(posedge core_clk);
        end
        #(SETTLE_NS);

        // each operation completes once, with its own tag, die and status
        for (int op = 0; op < OPS; op++) begin
            automatic int count = 0;
            automatic bit [31:0] expected = {TAGS[op], 5'(DIES[op]), OPCODES[op], URGENT[op], EXPECTED_STATUS[op],
                                             6'd0, 2'd0};
            foreach (completions[index])
                if (completions[index][31:24] == TAGS[op]) begin
                    count++;
                    if (completions[index] != expected)
                        fail($sformatf("completion %08h of the %s, expected %08h", completions[index], OP_NAMES[op],
                                       expected));
                end
            if (count != 1)
                fail($sformatf("%0d completions of the %s (tag %02hh), expected one", count, OP_NAMES[op], TAGS[op]));
        end
        foreach (completions[index])
            if (op_of_tag(completions[index][31:24]) < 0)
                fail($sformatf("completion %08h with a tag that was never sent", completions[index]));

        // bus and decoder
        for (int op = 0; op < OPS; op++)
            if (OPCODES[op] == 2'd0) begin
                if (reads_seen[lun_of(DIES[op])] != 1)
                    fail($sformatf("%0d reads of die %0d on the bus, expected one", reads_seen[lun_of(DIES[op])],
                                   DIES[op]));
                if (beats[op] != PAGE_BEATS || data_errors[op] != 0)
                    fail($sformatf("%s: %0d decoder beats, %0d of them wrong", OP_NAMES[op], beats[op], data_errors[op]));
                else
                    $display("urgent-slot: %s: %0d decoder beats as in row %06h of die %0d", OP_NAMES[op], beats[op],
                             row_of(op), DIES[op]);
            end
        if (suspends_seen != 1 || resumes_seen != 1)
            fail($sformatf("%0d suspends and %0d resumes on the bus, expected one of each", suspends_seen, resumes_seen));
        apb_read(ADDR_CNT_SUSPENDS, value);
        if (value != 32'd1)
            fail($sformatf("CNT_SUSPENDS reads %0d, expected 1", value));

        if (failures != 0)
            $fatal(1, "urgent-slot: %0d failures", failures);
        $display("urgent-slot: passed, %0d completions as specified", completions.size());
        $finish;
    end

endmodule
