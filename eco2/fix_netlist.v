// Release 1.5 patch logic in the spare cells' kinds, on release 1.4's nets. Each input is a net of
// release 1.4 that the fix taps, each 1'b0 an input left on its tie net. A NAND2 may be placed on
// a NAND2, an AOI21 with B1 tied or an OAI21 with A2 tied. read_status_2 and read_status_3 take
// the place of the read data terms that the bridge's answer register reads for bits 2 and 3.
// _14287_ is the read multiplexer's full match of the STATUS address, word 1. Tapping it keeps the
// fix off the address flops, which start release 1.4's worst setup paths.
module nce_eco2_fix (
    input  wire core_clk,
    input  wire core_rst_n,
    input  wire \_14287_ ,
    input  wire \u_apb_bridge.reg_req ,
    input  wire \_10627_ ,
    input  wire \net2283 ,
    input  wire \u_apb_bridge.reg_wdata[3] ,
    input  wire \_26717_ ,
    input  wire \_26718_ ,
    input  wire \_26719_ ,
    input  wire \_26720_ ,
    input  wire \eco1_037 ,
    input  wire \u_apb_bridge.answer_error ,
    input  wire \_14359_ ,
    input  wire \_14391_ ,
    output wire read_status_2,
    output wire read_status_3
);

    wire status_read_2;
    wire status_read_3;
    wire request_match;
    wire status_write;
    wire keep_addr_error;
    wire keep_map_refused;
    wire unlisted_a;
    wire unlisted_b;
    wire hold_addr_error;
    wire next_addr_error;
    wire refused_held;
    wire refused_seen;
    wire hold_map_refused;
    wire next_map_refused;
    wire addr_error;
    wire map_refused;

    // read-back into the bridge's answer
    sg13g2_nand2_1 read_gate_2 (.A(\_14287_ ), .B(addr_error), .Y(status_read_2));
    sg13g2_nand2_1 read_gate_3 (.A(\_14287_ ), .B(map_refused), .Y(status_read_3));
    sg13g2_mux2_1 read_mux_2 (.A0(1'b0), .A1(\_14359_ ), .S(status_read_2), .X(read_status_2));
    sg13g2_mux2_1 read_mux_3 (.A0(1'b0), .A1(\_14391_ ), .S(status_read_3), .X(read_status_3));

    // write one to clear
    sg13g2_nand2_1 clear_request (.A(\u_apb_bridge.reg_req ), .B(\_14287_ ), .Y(request_match));
    sg13g2_nor2_1 clear_write (.A(\_10627_ ), .B(request_match), .Y(status_write));
    sg13g2_nand2_1 clear_bit2 (.A(status_write), .B(\net2283 ), .Y(keep_addr_error));
    sg13g2_nand2_1 clear_bit3 (.A(status_write), .B(\u_apb_bridge.reg_wdata[3] ), .Y(keep_map_refused));

    // ADDR_ERROR
    sg13g2_nand2_1 unlisted_1 (.A(\_26717_ ), .B(\_26718_ ), .Y(unlisted_a));
    sg13g2_nand2_1 unlisted_2 (.A(\_26719_ ), .B(\_26720_ ), .Y(unlisted_b));
    sg13g2_nand2_1 addr_hold (.A(addr_error), .B(keep_addr_error), .Y(hold_addr_error));
    sg13g2_o21ai_1 addr_next (.A1(unlisted_a), .A2(unlisted_b), .B1(hold_addr_error), .Y(next_addr_error));
    sg13g2_sdfrbpq_1 addr_flop (.CLK(core_clk), .RESET_B(core_rst_n), .D(next_addr_error), .SCD(1'b0), .SCE(1'b0),
                                .Q(addr_error));

    // MAP_REFUSED, from the held answer after the request cycle
    sg13g2_nor2_1 refused_after (.A(\eco1_037 ), .B(\u_apb_bridge.reg_req ), .Y(refused_held));
    sg13g2_nand2_1 refused_answer (.A(refused_held), .B(\u_apb_bridge.answer_error ), .Y(refused_seen));
    sg13g2_nand2_1 map_hold (.A(map_refused), .B(keep_map_refused), .Y(hold_map_refused));
    sg13g2_nand2_1 map_next (.A(refused_seen), .B(hold_map_refused), .Y(next_map_refused));
    sg13g2_sdfrbpq_1 map_flop (.CLK(core_clk), .RESET_B(core_rst_n), .D(next_map_refused), .SCD(1'b0), .SCE(1'b0),
                               .Q(map_refused));

endmodule
