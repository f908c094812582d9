// Time from a read's 30h to its first status poll, measured on the PHY port
`timescale 1ns / 1ps

module timer_poll_tb;

    localparam real CORE_PERIOD = 7.692;
    localparam real PHY_PERIOD = 20.0;
    localparam real APB_PERIOD = 25.0;
    localparam int APB_WAIT_LIMIT = 400;
    localparam real INIT_LIMIT_NS = 500_000.0;
    localparam real POLL_LIMIT_NS = 200_000.0;

    // register map
    localparam bit [11:0] ADDR_CTRL = 12'h000;
    localparam bit [11:0] ADDR_STATUS = 12'h004;
    localparam int TIMERS = 5;
    localparam string TIMER_NAMES [TIMERS] = '{"T_READ", "T_PROG", "T_ERASE", "T_SUSPEND", "T_POLL"};
    localparam bit [11:0] TIMER_ADDRESSES [TIMERS] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};
    localparam int RESET_VALUES [TIMERS] = '{45, 809, 2696, 18, 9};
    localparam int GRADE_VALUES [TIMERS] = '{51, 915, 3047, 21, 11};

    // the read: die 5 is LUN 1 of chip enable 2 in the reset die map
    localparam int READ_TAG = 8'h2A;
    localparam int READ_DIE = 5;
    localparam int READ_TARGET = 2;
    localparam int READ_LUN = 1;
    localparam int READ_BLOCK = 1234;
    localparam int READ_PLANE = 1;
    localparam int READ_PAGE = 77;
    localparam bit [20:0] READ_ROW = {1'(READ_LUN), 11'(READ_BLOCK), 1'(READ_PLANE), 8'(READ_PAGE)};

    // ready, array ready, not suspended
    localparam bit [15:0] STATUS_READY = 16'h0060;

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

    wire [7:0] phy_ce_n;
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
        .ecc_dec_valid     (),
        .ecc_dec_data      (),
        .ecc_dec_tag       (),
        .ecc_dec_last      (),
        .ecc_dec_credit    (1'b0),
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

    // PHY and NAND
    // Every cycle is taken. Each data-out word is a ready status byte, returned two cycles after
    // its bus cycle, which is all that the reset polls and the measured poll need.
    longint phy_cycle = 0;
    longint return_due[$];

    always @(posedge phy_clk) begin
        phy_cycle = phy_cycle + 1;
        if (!phy_rst_n)
            return_due.delete();
        else if (phy_cyc_valid && phy_ready && phy_cyc_type == 2'd3)
            return_due.push_back(phy_cycle + 2);
    end

    always @(negedge phy_clk) begin
        phy_ready <= phy_rst_n;
        if (return_due.size() > 0 && return_due[0] <= phy_cycle + 1) begin
            void'(return_due.pop_front());
            phy_dq_in <= STATUS_READY;
            phy_dq_in_valid <= 1'b1;
        end else begin
            phy_dq_in <= 16'd0;
            phy_dq_in_valid <= 1'b0;
        end
    end

    // Bus monitor
    // The read is found by its 00h row, and its first poll is the first 78h after its 30h whose
    // row names the same LUN of the same chip enable.
    int failures = 0;
    bit read_sent = 1'b0;
    bit read_confirmed = 1'b0;
    bit poll_seen = 1'b0;
    real confirm_ns = 0.0;
    real poll_ns = 0.0;
    real poll_candidate_ns = 0.0;
    bit [7:0] last_command [8];
    bit [7:0] address_bytes [8][5];
    int address_count [8];

    initial begin
        for (int target = 0; target < 8; target++) begin
            last_command[target] = 8'h00;
            address_count[target] = 0;
        end
    end

    function automatic void fail(string message);
        failures++;
        $error("timer-poll: %s", message);
    endfunction

    function automatic bit [20:0] row_of(int target, int first);
        return {address_bytes[target][first + 2][4:0], address_bytes[target][first + 1],
                address_bytes[target][first]};
    endfunction

    always @(posedge phy_clk) begin
        if (phy_rst_n && phy_cyc_valid && phy_ready) begin
            automatic int target = -1;
            automatic bit [7:0] dq = phy_dq_out[7:0];
            if ($countones(~phy_ce_n) != 1)
                fail($sformatf("bus cycle with chip enables %b", phy_ce_n));
            for (int index = 0; index < 8; index++)
                if (!phy_ce_n[index])
                    target = index;

            if (target >= 0 && phy_cyc_type == 2'd0) begin
                // read confirm
                if (dq == 8'h30 && last_command[target] == 8'h00 && address_count[target] == 5
                        && row_of(target, 2) == READ_ROW && !read_confirmed) begin
                    if (!read_sent)
                        fail("30h of the read before its descriptor was taken");
                    read_confirmed = 1'b1;
                    confirm_ns = $realtime;
                    $display("timer-poll: read 30h on chip enable %0d at %0.3f ns", target, confirm_ns);
                end else if (read_confirmed && !poll_seen && target == READ_TARGET) begin
                    if (dq == 8'h78)
                        poll_candidate_ns = $realtime;
                    else
                        fail($sformatf("command %02hh on chip enable %0d before the read's first poll", dq, target));
                end
                last_command[target] = dq;
                address_count[target] = 0;
            end else if (target >= 0 && phy_cyc_type == 2'd1) begin
                if (address_count[target] < 5)
                    address_bytes[target][address_count[target]] = dq;
                address_count[target]++;

                // poll row, LUN bit checked
                if (read_confirmed && !poll_seen && target == READ_TARGET && last_command[target] == 8'h78
                        && address_count[target] == 3) begin
                    if (address_bytes[target][2][4] == 1'(READ_LUN)) begin
                        if (row_of(target, 0) != READ_ROW)
                            fail($sformatf("first poll row %06h, read row %06h", row_of(target, 0), READ_ROW));
                        poll_seen = 1'b1;
                        poll_ns = poll_candidate_ns;
                        $display("timer-poll: first poll 78h on chip enable %0d, LUN %0d, at %0.3f ns",
                                 target, READ_LUN, poll_ns);
                    end
                end
            end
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
            if (waits > APB_WAIT_LIMIT) begin
                fail($sformatf("APB access to %03h gets no pready", address));
                break;
            end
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

    // Run
    string timing;
    bit [31:0] value;
    string values_line;
    real init_start_ns;
    real core_edge_ns, core_period_ns;
    real phy_edge_ns, phy_period_ns;
    real apb_edge_ns, apb_period_ns;
    real elapsed_us;

    initial begin
        if (!$value$plusargs("timing=%s", timing) || !(timing == "grade" || timing == "reset"))
            $fatal(1, "timer-poll: +timing=grade or +timing=reset is required");

        // clock periods as run
        @(posedge core_clk) core_edge_ns = $realtime;
        @(posedge core_clk) core_period_ns = $realtime - core_edge_ns;
        @(posedge phy_clk) phy_edge_ns = $realtime;
        @(posedge phy_clk) phy_period_ns = $realtime - phy_edge_ns;
        @(posedge apb_clk) apb_edge_ns = $realtime;
        @(posedge apb_clk) apb_period_ns = $realtime - apb_edge_ns;
        $display("timer-poll: core_clk period %0.3f ns, phy_clk %0.3f ns, apb_clk %0.3f ns",
                 core_period_ns, phy_period_ns, apb_period_ns);
        if (core_period_ns < CORE_PERIOD - 0.001 || core_period_ns > CORE_PERIOD + 0.001)
            fail($sformatf("core_clk runs at %0.3f ns, not %0.3f ns", core_period_ns, CORE_PERIOD));
        $display("timer-poll: tick of 128 core_clk cycles, %0.3f ns", 128 * core_period_ns);

        // resets
        #(20 * APB_PERIOD);
        core_rst_n = 1'b1;
        phy_rst_n = 1'b1;
        apb_rst_n = 1'b1;
        #(40 * APB_PERIOD);

        // timing registers, before ENABLE
        if (timing == "grade")
            for (int index = 0; index < TIMERS; index++)
                apb_write(TIMER_ADDRESSES[index], GRADE_VALUES[index]);
        values_line = "";
        for (int index = 0; index < TIMERS; index++) begin
            automatic int expected = timing == "grade" ? GRADE_VALUES[index] : RESET_VALUES[index];
            apb_read(TIMER_ADDRESSES[index], value);
            if (value != expected)
                fail($sformatf("%s reads %0d, expected %0d", TIMER_NAMES[index], value, expected));
            values_line = {values_line, $sformatf(" %s %0d", TIMER_NAMES[index], value)};
        end
        $display("timer-poll: %s values,%s", timing == "grade" ? "grade" : "reset", values_line);

        // enable and reset sequence
        apb_write(ADDR_CTRL, 32'h3);
        init_start_ns = $realtime;
        value = 32'd0;
        while (!value[0]) begin
            if ($realtime - init_start_ns > INIT_LIMIT_NS)
                $fatal(1, "timer-poll: time-out, no INIT_DONE %0.0f ns after ENABLE", INIT_LIMIT_NS);
            #1000;
            apb_read(ADDR_STATUS, value);
        end
        $display("timer-poll: INIT_DONE read at %0.3f ns", $realtime);

        // read descriptor
        @(negedge core_clk);
        cmd_desc = 64'd0;
        cmd_desc[63:56] = 8'(READ_TAG);
        cmd_desc[55:54] = 2'd0;
        cmd_desc[52:48] = 5'(READ_DIE);
        cmd_desc[19:9] = 11'(READ_BLOCK);
        cmd_desc[8] = 1'(READ_PLANE);
        cmd_desc[7:0] = 8'(READ_PAGE);
        cmd_valid = 1'b1;
        do @(posedge core_clk); while (cmd_ready !== 1'b1);
        read_sent = 1'b1;
        @(negedge core_clk);
        cmd_valid = 1'b0;
        $display("timer-poll: read of die %0d, block %0d, plane %0d, page %0d taken at %0.3f ns",
                 READ_DIE, READ_BLOCK, READ_PLANE, READ_PAGE, $realtime);

        // first poll, or time-out
        fork
            wait (poll_seen);
            begin
                wait (read_confirmed);
                #(POLL_LIMIT_NS);
            end
            #(2 * POLL_LIMIT_NS);
        join_any
        disable fork;

        if (!read_confirmed)
            $fatal(1, "timer-poll: time-out, no 30h of the read");
        if (!poll_seen)
            $fatal(1, "timer-poll: time-out, no poll %0.0f ns after the read's 30h", POLL_LIMIT_NS);
        if (cpl_valid)
            fail($sformatf("completion %08h offered before the read's data-out", cpl_data));
        if (failures != 0)
            $fatal(1, "timer-poll: %0d failures", failures);

        elapsed_us = (poll_ns - confirm_ns) / 1000.0;
        $display("timer-poll: 30h to first poll %0.3f us, %0.2f ticks", elapsed_us, elapsed_us * 1000.0 / (128 * core_period_ns));
        $finish;
    end

endmodule
