`timescale 1ns/1ps

module scan_flush_tb;

`include "chains.vh"

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    wire [CHAINS-1:0] scan_out;
    reg  [CHAINS-1:0] scan_in;

`include "design.vh"

    // bits checked after the longest chain has filled
    localparam PATTERN = 256;
    localparam CYCLES = LONGEST + PATTERN;

    // both clocks at the shift period
    always #20 clk = ~clk;
    always #20 ring_clk = ~ring_clk;

    reg [CYCLES-1:0] sent [0:CHAINS-1];
    reg [CYCLES-1:0] seen [0:CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];

    integer chain;
    integer cycle;
    integer length;
    integer shift;
    integer measured;
    integer mismatches;
    integer first_mismatch;
    integer passed;
    integer failed;
    reg inverted;
    reg aligned;

    // a different pseudo-random stream on every chain
    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
        end
        scan_in = {CHAINS{1'b0}};
    end

    // drive and sample at the falling edge, half a period from every capture
    initial begin
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                seen[chain][cycle] = scan_out[chain];
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
        end
        @(negedge clk);

        passed = 0;
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = LENGTHS[32*chain +: 32];
            inverted = INVERTED[chain];
            mismatches = 0;
            first_mismatch = -1;
            for (cycle = length; cycle < CYCLES; cycle = cycle + 1) begin
                if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
                    mismatches = mismatches + 1;
                    if (first_mismatch < 0)
                        first_mismatch = cycle - length;
                end
            end

            if (mismatches == 0) begin
                $display("ok   chain %0d flushed: %0d flops, %0d bits out as sent", chain, length, CYCLES - length);
                passed = passed + 1;
            end else begin
                // the shift at which the chain does pass its bits, if any
                measured = -1;
                for (shift = 0; shift <= CYCLES - PATTERN && measured < 0; shift = shift + 1) begin
                    aligned = 1'b1;
                    for (cycle = shift; cycle < CYCLES; cycle = cycle + 1) begin
                        if (seen[chain][cycle] !== (sent[chain][cycle - shift] ^ inverted))
                            aligned = 1'b0;
                    end
                    if (aligned)
                        measured = shift;
                end
                if (measured >= 0)
                    $display("FAIL chain %0d flushed with a length of %0d flops, the stitching gives %0d", chain, measured, length);
                else
                    $display("FAIL chain %0d: %0d of %0d bits wrong, first at bit %0d, and no length passes the pattern",
                             chain, mismatches, CYCLES - length, first_mismatch);
                failed = failed + 1;
            end
        end
        $display("flush: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
