// Scan shift through every chain of the routed netlist
`timescale 1ns / 1ps

module scan_tb;

    import scan_chains_pkg::*;

    localparam int MARGIN = 8;

    // Each chain takes an alternating block, a walking one in zeros and a
    // pseudo-random block, each its own length plus the margin.
    function automatic int stream_length(int chain);
        return 3 * (LENGTH[chain] + MARGIN) + 1;
    endfunction

    function automatic bit stream_bit(int chain, int cycle);
        int block = LENGTH[chain] + MARGIN;
        bit [15:0] lfsr;
        if (cycle < 0 || cycle >= stream_length(chain))
            return 1'b0;
        if (cycle < block)
            return cycle[0];
        if (cycle < 2 * block + 1)
            return cycle == block + block / 2;
        lfsr = 16'hACE1 ^ chain[15:0];
        for (int step = 2 * block + 1; step <= cycle; step++)
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        return lfsr[0];
    endfunction

    real period = 40.0;
    reg core_clk = 1'b0;
    reg phy_clk = 1'b0;
    reg apb_clk = 1'b0;
    reg reset_n = 1'b0;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // The clocks are an eighth of a period apart (5 ns at 40 ns) rather than
    // in phase. A flop clocked later than the flop before it in its chain
    // then takes that flop's new value, and the chain comes out one shorter
    // than listed. The clocks start from the block that reads the period, so
    // none of them runs a first cycle at the default.
    initial begin
        void'($value$plusargs("period_ns=%f", period));
        $display("scan-sim: shift period %0.3f ns", period);
        if (period <= 0.0)
            $fatal(1, "scan-sim: the shift period must be positive");
        fork
            forever #(period / 2) core_clk = ~core_clk;
            begin
                #(period / 8);
                forever #(period / 2) phy_clk = ~phy_clk;
            end
            begin
                #(period / 4);
                forever #(period / 2) apb_clk = ~apb_clk;
            end
        join_none
    end

    nce_top dut (
        .core_clk          (core_clk),
        .core_rst_n        (reset_n),
        .phy_clk           (phy_clk),
        .phy_rst_n         (reset_n),
        .apb_clk           (apb_clk),
        .apb_rst_n         (reset_n),
        .cmd_valid         (1'b0),
        .cmd_desc          (64'd0),
        .cmd_ready         (),
        .cpl_valid         (),
        .cpl_ready         (1'b0),
        .cpl_data          (),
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
        .phy_ce_n          (),
        .phy_cyc_valid     (),
        .phy_cyc_type      (),
        .phy_dq_out        (),
        .phy_ready         (1'b0),
        .phy_dq_in         (16'd0),
        .phy_dq_in_valid   (1'b0),
        .apb_psel          (1'b0),
        .apb_penable       (1'b0),
        .apb_pwrite        (1'b0),
        .apb_paddr         (12'd0),
        .apb_pwdata        (32'd0),
        .apb_prdata        (),
        .apb_pready        (),
        .apb_pslverr       (),
        .test_mode         (1'b1),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    int checked [CHAINS];
    int ones [CHAINS];
    int zeros [CHAINS];
    int failures = 0;

    initial begin
        int cycles;

        // Flops without a reset still hold X until the pattern reaches them,
        // so nothing is checked before a chain has filled.
        repeat (4) @(negedge core_clk);
        reset_n = 1'b1;
        repeat (2) @(negedge core_clk);

        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            cycles = stream_length(chain) + LENGTH[chain] > cycles ? stream_length(chain) + LENGTH[chain] : cycles;

        // Inputs change and outputs are read at the falling edge, half a
        // period away from the shifting edge.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = stream_bit(chain, cycle);
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                bit expected;
                if (cycle + 1 < LENGTH[chain] || cycle + 1 >= stream_length(chain) + LENGTH[chain])
                    continue;
                expected = stream_bit(chain, cycle + 1 - LENGTH[chain]) ^ INVERT[chain];
                if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
                    failures++;
                    if (failures <= 20)
                        $display("scan-sim: chain %0d cycle %0d scan_out %b, expected %b",
                                 chain, cycle + 1, scan_out[chain], expected);
                end
                checked[chain]++;
                if (scan_out[chain] === 1'b1)
                    ones[chain]++;
                if (scan_out[chain] === 1'b0)
                    zeros[chain]++;
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan-sim: chain %0d length %0d inverted %0d checked %0d ones %0d zeros %0d",
                     chain, LENGTH[chain], INVERT[chain], checked[chain], ones[chain], zeros[chain]);
            if (checked[chain] != stream_length(chain) || ones[chain] == 0 || zeros[chain] == 0) begin
                failures++;
                $display("scan-sim: chain %0d not exercised", chain);
            end
        end
        if (failures != 0)
            $fatal(1, "scan-sim: %0d failures", failures);
        $display("scan-sim: passed, %0d chains", CHAINS);
        $finish;
    end

endmodule
