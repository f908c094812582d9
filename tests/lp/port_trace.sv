`timescale 1ns/1ps

// Port transactions of nce_tb.dut with their cycles, a second top beside the bench
module nce_port_trace;

  // Every value is the one before the clock edge. Flops in a zero-delay netlist change inside the
  // edge's time step, so reading the nets directly would race with them.
  `define TRACE_AT(signal) $sampled(nce_tb.dut.signal)

  string path = "port_trace.txt";
  int file = 0;
  longint core_cycle = 0;
  longint phy_cycle = 0;
  longint apb_cycle = 0;
  longint lines = 0;

  initial begin
    void'($value$plusargs("trace=%s", path));
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "port trace: cannot write %s", path);
    $fdisplay(file, "# nce_tb.dut, each transaction with the count of its clock's rising edges since its reset released");
  end

  function automatic void note(string line);
    $fdisplay(file, line);
    lines++;
  endfunction

  // Core clock: descriptors, completions, encoder requests and beats, decoder beats and credits
  always @(posedge nce_tb.dut.core_clk) begin
    if (!`TRACE_AT(core_rst_n)) core_cycle = 0;
    else core_cycle++;

    if (`TRACE_AT(cmd_valid) && `TRACE_AT(cmd_ready))
      note($sformatf("core %0d cmd %h", core_cycle, `TRACE_AT(cmd_desc)));
    if (`TRACE_AT(cpl_valid) && `TRACE_AT(cpl_ready))
      note($sformatf("core %0d cpl %h", core_cycle, `TRACE_AT(cpl_data)));
    if (`TRACE_AT(ecc_enc_req_valid) && `TRACE_AT(ecc_enc_req_ready))
      note($sformatf("core %0d enc_req %h", core_cycle, `TRACE_AT(ecc_enc_req_tag)));
    if (`TRACE_AT(ecc_enc_valid) && `TRACE_AT(ecc_enc_ready))
      note($sformatf("core %0d enc %h last %b", core_cycle, `TRACE_AT(ecc_enc_data), `TRACE_AT(ecc_enc_last)));
    if (`TRACE_AT(ecc_dec_valid))
      note($sformatf("core %0d dec %h %h last %b", core_cycle, `TRACE_AT(ecc_dec_tag), `TRACE_AT(ecc_dec_data),
                     `TRACE_AT(ecc_dec_last)));
    if (`TRACE_AT(ecc_dec_credit)) note($sformatf("core %0d credit", core_cycle));
  end

  // PHY clock: bus cycles the engine issues and read words it takes
  always @(posedge nce_tb.dut.phy_clk) begin
    if (!`TRACE_AT(phy_rst_n)) phy_cycle = 0;
    else phy_cycle++;

    if (`TRACE_AT(phy_cyc_valid) && `TRACE_AT(phy_ready))
      note($sformatf("phy %0d cyc ce_n %h type %0d dq %h", phy_cycle, `TRACE_AT(phy_ce_n), `TRACE_AT(phy_cyc_type),
                     `TRACE_AT(phy_dq_out)));
    if (`TRACE_AT(phy_dq_in_valid)) note($sformatf("phy %0d dq_in %h", phy_cycle, `TRACE_AT(phy_dq_in)));
  end

  // APB clock: the access phase's last cycle, with its answer
  always @(posedge nce_tb.dut.apb_clk) begin
    if (!`TRACE_AT(apb_rst_n)) apb_cycle = 0;
    else apb_cycle++;

    if (`TRACE_AT(apb_psel) && `TRACE_AT(apb_penable) && `TRACE_AT(apb_pready)) begin
      if (`TRACE_AT(apb_pwrite))
        note($sformatf("apb %0d write %h %h pslverr %b", apb_cycle, `TRACE_AT(apb_paddr), `TRACE_AT(apb_pwdata),
                       `TRACE_AT(apb_pslverr)));
      else
        note($sformatf("apb %0d read %h %h pslverr %b", apb_cycle, `TRACE_AT(apb_paddr), `TRACE_AT(apb_prdata),
                       `TRACE_AT(apb_pslverr)));
    end
  end

  // The run's length on every clock, so that a longer run shows even where no transaction moves
  final begin
    if (file != 0) begin
      $fdisplay(file, "end core %0d phy %0d apb %0d", core_cycle, phy_cycle, apb_cycle);
      $fdisplay(file, "# %0d transactions", lines);
      $fclose(file);
    end
  end

  `undef TRACE_AT

endmodule
