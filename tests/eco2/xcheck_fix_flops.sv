// Release 1.5's two sticky error flops known after reset, bound into the four-state reset check
`timescale 1ns / 1ps

// FIX_FLOP_0 and FIX_FLOP_1 give each flop's output as a path below the design, and the plusargs
// fix_flop_0 and fix_flop_1 the names that the messages use.
module xcheck_fix_flops;

    string names [2];
    int unknown [2] = '{0, 0};
    int samples = 0;
    int reported = 0;

    // Sampled as xcheck_tb samples its outputs. Each unknown sample counts as one of its failures,
    // so the check's own verdict takes the flops in.
    initial begin
        if (!$value$plusargs("fix_flop_0=%s", names[0]) || !$value$plusargs("fix_flop_1=%s", names[1]))
            $fatal(1, "xcheck: the fix flops' names are not given (+fix_flop_0= and +fix_flop_1=)");
        #0.25;
        forever begin
            #1;
            if (xcheck_tb.checking) begin
                automatic bit [1:0] bad = {$isunknown(xcheck_tb.dut.`FIX_FLOP_1), $isunknown(xcheck_tb.dut.`FIX_FLOP_0)};
                samples++;
                for (int flop = 0; flop < 2; flop++) begin
                    if (bad[flop]) begin
                        unknown[flop]++;
                        xcheck_tb.failures++;
                        if (reported < 20) begin
                            reported++;
                            $display("xcheck: fix flop %s unknown at %0.1f ns, %s", names[flop], $realtime,
                                     xcheck_tb.phase);
                        end
                    end
                end
            end
        end
    end

    final begin
        for (int flop = 0; flop < 2; flop++)
            $display("xcheck: fix flop %s %0d of %0d samples unknown", names[flop], unknown[flop], samples);
        if (samples < 10000)
            $error("xcheck: only %0d samples of the fix flops", samples);
    end

endmodule

bind xcheck_tb xcheck_fix_flops fix_flops ();
