// Control outputs of nce_top known after reset, in four states
`timescale 1ns / 1ps

module xcheck_tb;

    localparam real PHY_PERIOD = 20.0;
    localparam real APB_PERIOD = 25.0;
    localparam int APB_WAIT_LIMIT = 400;

    real core_period = 8.695;
    reg core_clk = 1'b0;
    reg phy_clk = 1'b0;
    reg apb_clk = 1'b0;
    reg core_rst_n = 1'b1;
    reg phy_rst_n = 1'b1;
    reg apb_rst_n = 1'b1;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        $display("xcheck: core_clk period %0.3f ns", core_period);
        if (core_period <= 0.0)
            $fatal(1, "xcheck: the core_clk period must be positive");
        #1.3;
        forever #(core_period / 2) core_clk = ~core_clk;
    end

    initial begin
        #7.1;
        forever #(PHY_PERIOD / 2) phy_clk = ~phy_clk;
    end

    initial begin
        #3.7;
        forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
    end

    reg apb_psel = 1'b0;
    reg apb_penable = 1'b0;
    reg apb_pwrite = 1'b0;
    reg [11:0] apb_paddr = 12'd0;

    wire cmd_ready;
    wire cpl_valid;
    wire ecc_enc_req_valid;
    wire ecc_enc_ready;
    wire ecc_dec_valid;
    wire ecc_dec_last;
    // one chip enable for two dies
`ifndef XCHECK_CHIP_ENABLES
`define XCHECK_CHIP_ENABLES 8
`endif
    wire [`XCHECK_CHIP_ENABLES-1:0] phy_ce_n;
    wire phy_cyc_valid;
    wire [1:0] phy_cyc_type;
    wire apb_pready;
    wire apb_pslverr;

    nce_top dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .phy_clk           (phy_clk),
        .phy_rst_n         (phy_rst_n),
        .apb_clk           (apb_clk),
        .apb_rst_n         (apb_rst_n),
        .cmd_valid         (1'b0),
        .cmd_desc          (64'd0),
        .cmd_ready         (cmd_ready),
        .cpl_valid         (cpl_valid),
        .cpl_ready         (1'b0),
        .cpl_data          (),
        .ecc_enc_req_valid (ecc_enc_req_valid),
        .ecc_enc_req_ready (1'b0),
        .ecc_enc_req_tag   (),
        .ecc_enc_valid     (1'b0),
        .ecc_enc_ready     (ecc_enc_ready),
        .ecc_enc_data      (64'd0),
        .ecc_enc_last      (1'b0),
        .ecc_dec_valid     (ecc_dec_valid),
        .ecc_dec_data      (),
        .ecc_dec_tag       (),
        .ecc_dec_last      (ecc_dec_last),
        .ecc_dec_credit    (1'b0),
        .phy_ce_n          (phy_ce_n),
        .phy_cyc_valid     (phy_cyc_valid),
        .phy_cyc_type      (phy_cyc_type),
        .phy_dq_out        (),
        .phy_ready         (1'b0),
        .phy_dq_in         (16'd0),
        .phy_dq_in_valid   (1'b0),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (32'd0),
        .apb_prdata        (),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (10'd0),
        .scan_out          ()
    );

    // Sampling
    // The outputs are sampled every nanosecond while checking is on, off the
    // clock edges, and each unknown sample counts once per output.
    localparam int OUTPUTS = 11;
    localparam string NAMES [OUTPUTS] = '{"cmd_ready", "cpl_valid", "ecc_enc_req_valid", "ecc_enc_ready",
        "ecc_dec_valid", "ecc_dec_last", "phy_ce_n", "phy_cyc_valid", "phy_cyc_type", "apb_pready", "apb_pslverr"};

    bit checking = 1'b0;
    string phase = "start";
    int samples = 0;
    int unknown [OUTPUTS];
    int reported = 0;
    int failures = 0;

    function automatic bit [OUTPUTS-1:0] unknown_outputs();
        return {$isunknown(apb_pslverr), $isunknown(apb_pready), $isunknown(phy_cyc_type),
                $isunknown(phy_cyc_valid), $isunknown(phy_ce_n), $isunknown(ecc_dec_last),
                $isunknown(ecc_dec_valid), $isunknown(ecc_enc_ready), $isunknown(ecc_enc_req_valid),
                $isunknown(cpl_valid), $isunknown(cmd_ready)};
    endfunction

    initial begin
        #0.25;
        forever begin
            #1;
            if (checking) begin
                automatic bit [OUTPUTS-1:0] bad = unknown_outputs();
                samples++;
                for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
                    if (bad[output_index]) begin
                        unknown[output_index]++;
                        if (reported < 20) begin
                            reported++;
                            $display("xcheck: %s unknown at %0.1f ns, %s", NAMES[output_index], $realtime, phase);
                        end
                    end
                end
            end
        end
    end

    // One APB read, which has to end within the wait limit
    task automatic apb_read(input bit [11:0] address);
        int waits = 0;
        @(negedge apb_clk);
        apb_psel = 1'b1;
        apb_paddr = address;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        while (1) begin
            @(posedge apb_clk);
            if (apb_pready === 1'b1)
                break;
            waits++;
            if (waits > APB_WAIT_LIMIT) begin
                failures++;
                $display("xcheck: APB read of %03h gets no pready", address);
                break;
            end
        end
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic run(input string name, input real length_ns);
        phase = name;
        #(length_ns);
    endtask

    initial begin
        // All three resets together
        #5;
        core_rst_n = 1'b0;
        phy_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        #(4 * APB_PERIOD);
        checking = 1'b1;
        run("all resets asserted", 20 * APB_PERIOD);
        core_rst_n = 1'b1;
        phy_rst_n = 1'b1;
        apb_rst_n = 1'b1;
        run("after all resets", 100 * APB_PERIOD);
        phase = "APB reads";
        apb_read(12'h004);
        apb_read(12'h000);
        run("after all resets", 200 * APB_PERIOD);

        // Each domain alone
        core_rst_n = 1'b0;
        run("core reset asserted alone", 20 * core_period);
        core_rst_n = 1'b1;
        run("after the core reset", 300 * core_period);

        phy_rst_n = 1'b0;
        run("PHY reset asserted alone", 20 * PHY_PERIOD);
        phy_rst_n = 1'b1;
        run("after the PHY reset", 300 * PHY_PERIOD);

        apb_rst_n = 1'b0;
        run("APB reset asserted alone", 20 * APB_PERIOD);
        apb_rst_n = 1'b1;
        run("after the APB reset", 100 * APB_PERIOD);
        phase = "APB reads";
        apb_read(12'h004);
        run("after the APB reset", 200 * APB_PERIOD);
        checking = 1'b0;

        for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
            $display("xcheck: %s %0d of %0d samples unknown", NAMES[output_index], unknown[output_index], samples);
            failures += unknown[output_index];
        end
        if (samples < 10000)
            $fatal(1, "xcheck: only %0d samples", samples);
        if (failures != 0)
            $fatal(1, "xcheck: %0d failures", failures);
        $display("xcheck: passed, %0d samples of %0d control outputs", samples, OUTPUTS);
        $finish;
    end

endmodule
